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
set_register_policy -unreset keep
set_keep_registers
set_design_rules -same_polarity

# REGISTER COPIES
# Registers still over the fan-out limit of 24 after the RTL replicas are copied. Synthesis counts readers before its last mapping, and scan stitching adds one load to every flop, so the bound is 14: at 20 the placed netlist still had registers with 28 loads. The E1 registers of the error units feed both E2 products, whose readers the bound cannot share out, and the SRAM return flags each enable a whole byte of muxed flops, so these get copies by count. Copies of registers without a reset need -unreset on the policy above.
set_register_copies -max_fanout 14
set_register_copies -count 2 {u_adapt.u_error_x.e1_modulus* u_adapt.u_error_y.e1_modulus* u_adapt.u_error_x.e1_symbol_* u_adapt.u_error_y.e1_symbol_*}
set_register_copies -count 1 {u_pilot.fetch_return_* u_tap_ctrl.restore_return[*}
# The tap registers come out of mapping with up to ten more readers than synthesis counts before it (bit 10 of
# each part had 23 to 25 loads after placement at the bound of 14), so they get the tighter bound of 12.
set_register_copies -max_fanout 12 {u_adapt.u_tap_bank.g_part*.tap*}

# A probe for a copy plan gives every register the one bound SYNTH_COPY_BOUND, so that the plan can count each register's readers in the mapped netlist.
if {[info exists ::env(SYNTH_COPY_BOUND)]} {
    set_register_copies -max_fanout $::env(SYNTH_COPY_BOUND)
}

# A copy plan lists registers of the planned units and their numbers of copies, counted in a mapped netlist, so the bound of 14 is lifted for those units. SYNTH_COPY_UNITS holds their name patterns and SYNTH_COPY_PLAN the plan.
if {[info exists ::env(SYNTH_COPY_PLAN)]} {
    set_register_copies -max_fanout 1000 $::env(SYNTH_COPY_UNITS)
    set listing [open $::env(SYNTH_COPY_PLAN)]
    foreach line [split [read -nonewline $listing] "\n"] {
        lassign $line register count
        set_register_copies -count $count [list $register]
    }
    close $listing
}

# An ECO's reference netlist takes the register copies of the release that the ECO changes, so that the equivalence checks can pair every copy of the ECO's netlist. SYNTH_COPIES names a list of source registers and their numbers of copies.
if {[info exists ::env(SYNTH_COPIES)]} {
    set_register_copies -off
    set listing [open $::env(SYNTH_COPIES)]
    foreach line [split [read -nonewline $listing] "\n"] {
        lassign $line register count
        set_register_copies -count $count [list $register]
    }
    close $listing
}

# DESIGN
read_rtl -top aeq {*}$sources
read_sdc -read_dir /opt/signoff constraints/func.sdc
synthesize -effort high -stages $out/synth_stages

# RESULTS
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist $out/synth.v
write_hints $out/synth_hints
