set platform /opt/orfs/flow/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count 8

# TECHNOLOGY
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram_256x64.lef

# CORNERS
# The SRAM views are typical only and serve both corners, so the SDC derates them by 10%. A session that writes a corner's views loads that corner alone.
if {![info exists corners]} {
    set corners {ss ff}
}
define_corners {*}$corners
foreach corner $corners {
    set tag [string toupper $corner]
    foreach vt {L SL} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib.gz]
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/fakeram7_256x32.lib
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}

# CELLS
# LVT is the base flavour. SLVT is kept for timing repair after the clock tree, and flip-flops without a scan twin stay barred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_SL DFFHQx4* DFFLQ* DFFASRHQN* SDFL* DHL* DLL*}

# WIRES
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# DESIGN
if {[info exists start_db]} {
    read_db $start_db
} else {
    read_verilog build/flow/synth.v
    link_design aeq
}
if {![info exists sdc_file]} {
    set sdc_file constraints/func.sdc
}
read_sdc $sdc_file

# TOOL OPTIONS
# Options that only some layout tools know come from a file that the make include names.
set clock_tree_options {}
set setup_repair_options {}
if {[info exists ::env(LAYOUT_OPTIONS)]} {
    source $::env(LAYOUT_OPTIONS)
}

# SPEED GRADE
# A grade's own settings, named by FLOW_GRADE, follow the release's defaults here.
set setup_repair_slvt 0
set fill_flavours {L}
set soft_channels 1
set spare_pitch 0

# SLVT for setup repair. The flavour's bar is lifted, but the sizes and flip-flops that every flavour avoids stay barred.
proc allow_slvt {} {
    unset_dont_use *_SL
    set_dont_use {*x1p*_SL *xp*_SL DFFHQx4*_SL DFFLQ*_SL DFFASRHQN*_SL SDFL*_SL DHL*_SL DLL*_SL}
}
if {[info exists ::env(FLOW_GRADE)]} {
    source flow/grade_$::env(FLOW_GRADE).tcl
}
