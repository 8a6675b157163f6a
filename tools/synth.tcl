set out [lindex $argv 0]
set sources [lrange $argv 1 end]
set platform /opt/orfs/flow/platforms/asap7
set lib_dir $platform/lib/NLDM

# LIBRARIES
# The first file sets the time unit, so the SRAM views (in ns) come last.
foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# CELLS
# Every flip-flop must have a scan twin (DFFHQN to SDFH), so the Q-output, falling-edge and set-reset flops are barred, as are the scan flops and latches themselves.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* DHL* DLL*}

# SETTINGS
set_thread_count 8
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top aeq {*}$sources
read_sdc -read_dir /opt/signoff constraints/func.sdc
synthesize -effort high -stages $out/synth_stages

# RESULTS
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist $out/synth.v
