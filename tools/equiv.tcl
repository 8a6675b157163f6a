set netlist [lindex $argv 0]
set sources [lrange $argv 1 end]
set platform /opt/orfs/flow/platforms/asap7
set lib_dir $platform/lib/NLDM

# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the real folder of the build with the inputs one level down.
set work [file join [file normalize [file dirname $netlist]] equiv]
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
# The scan outputs are left off both sides, since only the netlist drives them.
set lib_words {}
foreach library $libraries {
    lappend lib_words --lib $library
}
exec gatesyn ref --top aeq {*}$lib_words --remove-port scan_out -o $work/inputs/reference.v {*}$sources >@stdout 2>@stderr

# NETLIST WITHOUT SCAN OUTPUTS
set file [open $netlist]
set text [read $file]
close $file
set header_end [string first ";" $text [string first "module aeq" $text]]
set header [string range $text 0 $header_end]
regsub {,\s*scan_out\M} $header {} header
regsub {\mscan_out\s*,\s*} $header {} header
set body [string range $text [expr {$header_end + 1}] end]
if {![regsub {\moutput\s+(\[7:0\]\s+)?scan_out\s*;} $body {wire \1scan_out;} body]} {
    error "no scan_out declaration in $netlist"
}
set file [open $work/inputs/netlist.v w]
puts -nonewline $file "$header$body"
close $file

file copy [file join [file dirname $netlist] synth_stages] $work/inputs/stages

# JOB
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['inputs/reference.v', 'inputs/reference.v.boxes'\]"
puts $job "  - \['inputs/netlist.v', 'inputs/reference.v.boxes'\]"
puts $job "verilog_design1_top: 'aeq'"
puts $job "verilog_design2_top: 'aeq'"
puts $job "liberty_files: \[[join [lmap library $libraries {string cat ' $library '}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \[clk, pclk\]"
puts $job "constants: {scan_en: 0}"
puts $job "control_rule: off"
puts $job "hints: \['inputs/stages'\]"
puts $job "threads: 8"
puts $job "budget_wall_s: 3600"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

cd $work
if {[catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} message options]} {
    puts "equivalence: FAIL ($message)"
    exit 1
}
puts "equivalence: PASS"
