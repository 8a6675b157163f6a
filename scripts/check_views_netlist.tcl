set_thread_count 4
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set out_dir [expr {[info exists ::env(VIEWS_OUT)] ? $::env(VIEWS_OUT) : "build/check_views/[file tail $views]"}]
file mkdir $out_dir
set out_file $out_dir/netlist_ports.txt
file delete -force $out_file

if {![file exists $views/aeq.v]} {
    puts "check_views: netlist FAIL ($views/aeq.v is missing)"
    exit 1
}

# CELLS
# Which port reaches an SRAM is a property of the netlist, so the slow corner serves for both.
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach vt {L SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_verilog $views/aeq.v
link_design aeq
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# SRAM PINS
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
if {[llength $macros] != 4} {
    puts "check_views: netlist FAIL ([llength $macros] SRAM macros, expected 4)"
    exit 1
}
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]

# A path search that finds nothing proves nothing unless it finds the register paths round the macros.
set into [find_timing_paths -from [all_registers] -to $macro_inputs -unconstrained -group_path_count 1]
set out_of [find_timing_paths -through $macro_outputs -unconstrained -group_path_count 1]
if {[llength $into] == 0 || [llength $out_of] == 0} {
    puts "check_views: netlist FAIL (no path found into or out of the SRAMs, so the port search cannot be trusted)"
    exit 1
}

# PORTS
set file [open $out_file w]
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        set found [find_timing_paths -from $port -to $macro_inputs -unconstrained -group_path_count 1]
    } else {
        set found [find_timing_paths -through $macro_outputs -to $port -unconstrained -group_path_count 1]
    }
    set touch [expr {[llength $found] ? "sram" : "none"}]
    foreach pin [get_pins -of_objects $macros -filter "is_clock"] {
        if {$name in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
            set touch sram
        }
    }
    puts $file "$name $direction $touch"
}
close $file
puts "check_views: netlist ports written to $out_file"
