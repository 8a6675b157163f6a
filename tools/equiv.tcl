set netlist [lindex $argv 0]
set sources [lrange $argv 1 end]
set build [file dirname $netlist]
set platform /opt/orfs/flow/platforms/asap7
set lib_dir $platform/lib/NLDM

# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the real folder of the build with the inputs one level down.
set work [file join [file normalize $build] equiv]
file delete -force $work
file mkdir $work/inputs

set libraries {}
foreach vt {L SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend libraries [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
    }
    lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
lappend libraries $lib_dir/fakeram7_256x32.lib $lib_dir/fakeram_256x64.lib

# REFERENCE
# The scan outputs are left off every side, since only the placed netlist drives them.
set lib_words {}
foreach library $libraries {
    lappend lib_words --lib $library
}
exec gatesyn ref --top aeq {*}$lib_words --remove-port scan_out -o $work/inputs/reference.v {*}$sources >@stdout 2>@stderr

# NETLISTS WITHOUT SCAN OUTPUTS
proc copy_without_scan_out {from to} {
    set file [open $from]
    set text [read $file]
    close $file
    set header_end [string first ";" $text [string first "module aeq" $text]]
    set header [string range $text 0 $header_end]
    regsub {,\s*scan_out\M} $header {} header
    regsub {\mscan_out\s*,\s*} $header {} header
    set body [string range $text [expr {$header_end + 1}] end]
    if {![regsub {\moutput\s+(\[7:0\]\s+)?scan_out\s*;} $body {wire \1scan_out;} body]} {
        error "no scan_out declaration in $from"
    }
    set file [open $to w]
    puts -nonewline $file "$header$body"
    close $file
}
copy_without_scan_out $netlist $work/inputs/netlist.v
copy_without_scan_out $build/synth_hints/copies/single.v $work/inputs/single.v
file copy $build/synth_stages $work/inputs/stages
# EQUIV_ALIKE names the copy hints of another synthesis run, for a netlist whose register copies come from that run, such as an ECO on a released layout.
set alike [expr {[info exists ::env(EQUIV_ALIKE)] ? $::env(EQUIV_ALIKE) : "$build/synth_hints/copies/alike"}]
file copy $alike $work/inputs/alike

# JOBS
# Synthesis copies registers, and a proof with free registers would have to find each copy. The reference is therefore proved against the netlist without copies, and that netlist against the placed one, which acts as golden so that each copy may power up like its source.
proc write_job {name golden candidate coarse hints} {
    global work libraries
    set job [open $work/$name.yaml w]
    puts $job "input_paths:"
    puts $job "  - \['inputs/$golden', 'inputs/reference.v.boxes'\]"
    puts $job "  - \['inputs/$candidate', 'inputs/reference.v.boxes'\]"
    puts $job "verilog_design1_top: 'aeq'"
    puts $job "verilog_design2_top: 'aeq'"
    puts $job "liberty_files: \[[join [lmap library $libraries {string cat ' $library '}] {, }]\]"
    puts $job "mode: replace"
    puts $job "golden_x: free"
    puts $job "coarse_cells: $coarse"
    puts $job "clock: \[clk, pclk\]"
    puts $job "constants: {scan_en: 0}"
    puts $job "control_rule: off"
    puts $job "hints: \['inputs/$hints'\]"
    puts $job "threads: 8"
    puts $job "budget_wall_s: 3600"
    puts $job "report_json: '$name.json'"
    puts $job "log_file: '$name.log'"
    close $job
}
write_job reference reference.v single.v true stages
write_job copies netlist.v single.v false alike

cd $work
set failed 0
foreach name {reference copies} {
    if {[catch {exec eqcheck --config $name.yaml >@stdout 2>@stderr} message]} {
        puts "equivalence $name: FAIL ($message)"
        set failed 1
    } else {
        puts "equivalence $name: PASS"
    }
}
if {$failed} {
    puts "equivalence: FAIL"
    exit 1
}
puts "equivalence: PASS"
