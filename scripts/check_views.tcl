set_thread_count 4
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set out_dir [expr {[info exists ::env(VIEWS_OUT)] ? $::env(VIEWS_OUT) : "build/check_views/[file tail $views]"}]
file mkdir $out_dir
set platform /opt/orfs/flow/platforms/asap7
set corners {ss ff}
set checks 0
set failures 0

proc result {name ok text} {
    global checks failures
    incr checks
    if {$ok} {
        puts "check_views: $name PASS ($text)"
    } else {
        puts "check_views: $name FAIL ($text)"
        incr failures
    }
}

proc finish {} {
    global checks failures
    if {$failures} {
        puts "check_views: FAIL ($failures of $checks checks failed)"
        exit 1
    }
    puts "check_views: PASS ($checks checks)"
    exit 0
}

proc ps {value} {
    return [format %.1f $value]
}

# FILES
set missing {}
foreach view {aeq.gds aeq.lef aeq_ss.lib aeq_ff.lib aeq.v aeq_ss.spef aeq_ff.spef aeq_func.sdc aeq_shift.sdc} {
    if {![file isfile $views/$view] || [file size $views/$view] == 0} {
        lappend missing $view
    }
}
result files [expr {[llength $missing] == 0}] [expr {[llength $missing] ? "missing or empty in $views: $missing" : "8 views in $views"}]
if {[llength $missing]} {
    finish
}

# RTL PORTS
# Every port bit of the RTL top, as {name direction}. A line of the header that is neither a port nor a comment fails the check.
set ports {}
set file [open rtl/aeq.sv]
set text [read $file]
close $file
if {![regexp {module aeq.*?\)\s*\((.*?)\);} $text -> header]} {
    result "rtl ports" 0 "no module header found in rtl/aeq.sv"
    finish
}
set unparsed {}
foreach line [split $header \n] {
    set line [string trim $line]
    if {$line eq "" || [string match //* $line]} {
        continue
    }
    if {![regexp {^(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+),?$} $line -> direction high low name]} {
        lappend unparsed $line
        continue
    }
    if {$high eq ""} {
        lappend ports $name $direction
    } else {
        for {set bit $high} {$bit >= $low} {incr bit -1} {
            lappend ports "$name\[$bit\]" $direction
        }
    }
}
result "rtl ports" [expr {[llength $unparsed] == 0 && [dict size $ports] > 0}] \
    [expr {[llength $unparsed] ? "cannot parse: [lindex $unparsed 0]" : "[dict size $ports] port bits in rtl/aeq.sv"}]
if {[llength $unparsed]} {
    finish
}

# BUDGETS
# The port budgets, clocks, load, unread inputs and outline of the specification, from the sign-off configuration and its limits.
set configuration [expr {[info exists ::env(VIEWS_CONFIG)] ? $::env(VIEWS_CONFIG) : "aeq"}]
if {[catch {exec python3 scripts/check_views_spec.py signoff/$configuration.limits.toml signoff/$configuration.toml} spec_text]} {
    result budgets 0 "cannot read the sign-off configuration: $spec_text"
    finish
}
set budget_entries {}
set period {}
set uncertainty {}
set unread {}
set area_goal {}
set load 0.0
set unparsed {}
foreach line [split $spec_text \n] {
    switch -- [lindex $line 0] {
        clock {
            lassign $line - name period_ns hold_ns setup_ns
            dict set period $name [expr {1000.0 * $period_ns}]
            dict set uncertainty $name [list [expr {1000.0 * $hold_ns}] [expr {1000.0 * $setup_ns}]]
        }
        budget {
            lappend budget_entries [lrange $line 1 end]
        }
        load {
            set load [lindex $line 1]
        }
        unread {
            lappend unread [lindex $line 1]
        }
        die_area {
            set area_goal [lrange $line 1 2]
        }
        default {
            lappend unparsed $line
        }
    }
}
if {[llength $unparsed]} {
    result budgets 0 "cannot parse: [lindex $unparsed 0]"
    finish
}
result clocks [expr {[dict exists $period clk] && [dict exists $period pclk]}] \
    "clk [ps [dict get $period clk]] ps, pclk [ps [dict get $period pclk]] ps, uncertainty setup [ps [lindex [dict get $uncertainty clk] 1]] ps, hold [ps [lindex [dict get $uncertainty clk] 0]] ps"

# PORT PLAN
# Clock, kind and group of each port, as the interface and the constraints give them. scan_en has no arc in the
# functional views, because the functional constraints hold it at 0. The reset pins are asynchronous, and the
# constraints time only their setup.
proc port_clock {port} {
    if {$port in {scan_in[7] scan_out[7]} || [regexp {^(pclk|presetn|psel|penable|pwrite|paddr|pwdata|prdata|pready|pslverr)} $port]} {
        return pclk
    }
    return clk
}

# Release 2.1's core also takes presetn through a synchronizer of its own, so VIEWS_PRESETN_CORE asks for its setup arcs
# to clk as well.
proc port_clocks {port} {
    if {$port eq "presetn" && [info exists ::env(VIEWS_PRESETN_CORE)]} {
        return {clk pclk}
    }
    return [list [port_clock $port]]
}

proc port_kind {port direction} {
    global unread
    if {$port in {clk pclk}} {
        return clock
    }
    if {$port in {rst_n presetn}} {
        return reset
    }
    if {$port eq "scan_en" || $port in $unread} {
        return none
    }
    return $direction
}

proc port_group {port} {
    global unread
    if {$port in $unread} {
        return "unread inputs"
    }
    switch -regexp -- $port {
        {^sample_} {return samples}
        {^symbol_} {return symbols}
        {^(frame_start|switch_)} {return framer}
        {^(psel|penable|pwrite|paddr|pwdata)} {return "APB inputs"}
        {^(prdata|pready|pslverr)} {return "APB outputs"}
        {^scan_in} {return "scan inputs"}
        {^scan_out} {return "scan outputs"}
        {^(rst_n|presetn)$} {return resets}
    }
    return $port
}

# {min max} external delay in ps, counted from the clock at the block's registers, or empty.
proc port_budget {port} {
    global budget_entries period
    foreach entry $budget_entries {
        lassign $entry pattern key low high
        if {![string match $pattern $port]} {
            continue
        }
        if {[string match *_pct $key]} {
            set scale [expr {[dict get $period [port_clock $port]] / 100.0}]
        } else {
            set scale 1000.0
        }
        return [list [expr {$low * $scale}] [expr {$high * $scale}]]
    }
    return {}
}

# LEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
if {[catch {read_lef $views/aeq.lef} message]} {
    result "lef read" 0 $message
    finish
}
set master [[ord::get_db] findMaster aeq]
if {$master eq "NULL"} {
    result "lef read" 0 "no macro aeq in $views/aeq.lef"
    finish
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# The reader may skip what it cannot parse, so the PIN statements of the text must all be in the database.
set file [open $views/aeq.lef]
set lef_pins [regexp -all -inline -line {^\s*PIN\s+(\S+)} [read $file]]
close $file
set text_pins [lsort [lmap {line name} $lef_pins {set name}]]
set read_pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
result "lef read" [expr {$text_pins eq $read_pins && [$master getType] eq "BLOCK"}] \
    "[llength $read_pins] pins read of [llength $text_pins] in the text, class [$master getType]"

# OUTLINE
set die_width [microns [$master getWidth]]
set die_height [microns [$master getHeight]]
set die_area [expr {$die_width * $die_height}]
set aspect [expr {$die_width / $die_height}]
result outline [expr {[llength $area_goal] == 2 && $die_area >= [lindex $area_goal 0] && $die_area <= [lindex $area_goal 1] && abs($aspect - 1.6) <= 0.01}] \
    [format "%.3f x %.3f um, %.1f um2, %.3f:1, frozen outline %s um2" $die_width $die_height $die_area $aspect [join $area_goal " to "]]

# PIN PLAN
# The spans that the floorplan gives each edge: the gaps between the macro pairs 1 um clear of the macros, 35 um
# either side of the die middle on the south edge, and 2 um for clk starting 1 um past the channel of the south-west macro.
set margin 1.08
set channel 5.0
set snapshot [[ord::get_db] findMaster fakeram_256x64]
set template [[ord::get_db] findMaster fakeram7_256x32]
set west_span [list [expr {$margin + [microns [$snapshot getHeight]] + 1.0}] [expr {$die_height - $margin - [microns [$snapshot getHeight]] - 1.0}]]
set east_span [list [expr {$margin + [microns [$template getHeight]] + 1.0}] [expr {$die_height - $margin - [microns [$template getHeight]] - 1.0}]]
set south_span [list [expr {$die_width / 2 - 35}] [expr {$die_width / 2 + 35}]]
set clock_start [expr {$margin + [microns [$snapshot getWidth]] + $channel + 1.0}]
set clock_span [list $clock_start [expr {$clock_start + 2.0}]]

proc planned_edge {port} {
    global west_span east_span south_span clock_span
    if {[string match sample_* $port]} {
        return [list left M4 $west_span]
    }
    if {[string match symbol_* $port]} {
        return [list right M4 $east_span]
    }
    if {$port eq "clk"} {
        return [list bottom M5 $clock_span]
    }
    return [list bottom M5 $south_span]
}

# PINS
set group_pins {}
foreach {port direction} $ports {
    set mterm [$master findMTerm $port]
    if {$mterm eq "NULL"} {
        result "lef pin $port" 0 "missing from the LEF"
        continue
    }
    set problems {}
    if {[string tolower [$mterm getIoType]] ne $direction} {
        lappend problems "direction [$mterm getIoType], RTL $direction"
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes $box
        }
    }
    if {[llength $shapes] != 1} {
        lappend problems "[llength $shapes] shapes"
    }
    lassign [planned_edge $port] edge layer span
    foreach box $shapes {
        set found_layer [[$box getTechLayer] getName]
        set edges {}
        if {[$box xMin] == 0} { lappend edges left }
        if {[$box xMax] == [$master getWidth]} { lappend edges right }
        if {[$box yMin] == 0} { lappend edges bottom }
        if {[$box yMax] == [$master getHeight]} { lappend edges top }
        if {$edge in {left right}} {
            set position [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        } else {
            set position [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
        if {$edges ne $edge} {
            lappend problems "on edge '$edges', planned $edge"
        }
        if {$found_layer ne $layer} {
            lappend problems "on $found_layer, planned $layer"
        }
        if {$position < [lindex $span 0] || $position > [lindex $span 1]} {
            lappend problems [format "at %.3f um, outside %.2f to %.2f um" $position {*}$span]
        }
        dict lappend group_pins [port_group $port] [list $position $found_layer [lindex $edges 0]]
    }
    if {[llength $problems]} {
        result "lef pin $port" 0 [join $problems ", "]
    }
}

set extra {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {![dict exists $ports $name] && $name ni {VDD VSS}} {
        lappend extra $name
    }
}
result "lef pin set" [expr {[llength $extra] == 0}] [expr {[llength $extra] ? "pins not in the RTL: $extra" : "every RTL port bit has one pin and no other signal pin"}]

# The pin map by group, for the integration notes.
dict for {group entries} $group_pins {
    set entries [lsort -real -index 0 $entries]
    set places [lsort -unique [lmap entry $entries {list [lindex $entry 2] [lindex $entry 1]}]]
    puts [format "check_views: lef %s, %d on %s, %s %.3f to %.3f um" $group [llength $entries] [join [lmap place $places {join $place " "}] ", "] \
        [expr {[lindex $places 0 0] in {left right} ? "y" : "x"}] [lindex $entries 0 0] [lindex $entries end 0]]
}
puts [format "check_views: lef pin plan, west and east y %.2f to %.2f um, south x %.2f to %.2f um, clk x %.2f to %.2f um" \
    {*}$west_span {*}$south_span {*}$clock_span]

# SUPPLY PINS
foreach {supply use} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $supply]
    if {$mterm eq "NULL"} {
        result "lef $supply" 0 "missing"
        continue
    }
    set layers {}
    set widths {}
    set starts {}
    set bottoms {}
    set tops {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
            lappend widths [format %.3f [microns [$box getDX]]]
            lappend starts [microns [$box xMin]]
            lappend bottoms [microns [$box yMin]]
            lappend tops [microns [$box yMax]]
        }
    }
    set starts [lsort -real $starts]
    set pitch [expr {[llength $starts] > 1 ? [lindex $starts 1] - [lindex $starts 0] : 0}]
    set layers [lsort -unique $layers]
    result "lef $supply" [expr {[$mterm getSigType] eq $use && $layers eq "M9"}] \
        [format "%s, %d straps on %s, %s um wide, x from %.3f um at a pitch of %.3f um, y %.3f to %.3f um" [$mterm getSigType] [llength $starts] \
        [join $layers ,] [join [lsort -unique $widths] ,] [lindex $starts 0] $pitch [tcl::mathfunc::min {*}$bottoms] [tcl::mathfunc::max {*}$tops]]
}

set obstructed {}
foreach box [$master getObstructions] {
    lappend obstructed [[$box getTechLayer] getName]
}
puts "check_views: lef obstructions on [join [lsort -unique -dictionary $obstructed] {, }]"

# LIBERTY
# The clock-tree path of a clock pin at 20 ps clock transition, rising edge, interpolated in its table, or empty.
proc tree_path {text clock role} {
    set start [string first "pin(\"$clock\")" $text]
    set start [expr {$start < 0 ? -1 : [string first "timing_type : ${role}_clock_tree_path;" $text $start]}]
    if {$start < 0 || ![regexp {^[^\}]*\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} \
            [string range $text [expr {[string first \n $text $start] + 1}] [expr {$start + 400}]] -> template values]} {
        return ""
    }
    set at [string first "lu_table_template($template)" $text]
    if {$at < 0 || ![regexp {^[^\}]*index_1\("([^"]+)"\)} [string range $text $at [expr {$at + 300}]] -> index]} {
        return ""
    }
    set slews [split $index ,]
    set values [split $values ,]
    if {[llength $slews] != [llength $values] || [llength $slews] < 2} {
        return ""
    }
    set slew 20.0
    for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < $slew} {incr i} {}
    set x0 [lindex $slews [expr {$i - 1}]]
    set x1 [lindex $slews $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

define_corners {*}$corners
set headers {}
foreach corner $corners {
    set file [open $views/aeq_$corner.lib]
    set text [read $file]
    close $file
    set header {}
    foreach {key pattern} {
        library {library\s*\(\s*(\w+)\s*\)}
        time_unit {time_unit\s*:\s*"([^"]+)"}
        load_unit {capacitive_load_unit\s*\(([^)]+)\)}
        voltage {nom_voltage\s*:\s*([-0-9.]+)}
        temperature {nom_temperature\s*:\s*([-0-9.]+)}
    } {
        if {[regexp $pattern $text -> value]} {
            dict set header $key [string map {" " ""} $value]
        }
    }
    set periods {}
    foreach clock {clk pclk} {
        set start [string first "pin(\"$clock\")" $text]
        set start [expr {$start < 0 ? -1 : [string first "timing_type : minimum_period;" $text $start]}]
        if {$start >= 0 && [regexp {^timing_type : minimum_period;\s*rise_constraint\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} \
                [string range $text $start [expr {$start + 200}]] -> value]} {
            dict set periods $clock $value
        }
    }
    dict set header periods $periods
    set trees {}
    foreach clock {clk pclk} {
        foreach role {min max} {
            set value [tree_path $text $clock $role]
            if {$value ne ""} {
                dict set trees $clock $role $value
            }
        }
    }
    dict set header trees $trees
    set text_pins [regexp -all -inline {\n\s*pin\("([^"]+)"\)} $text]
    dict set header pins [lsort [lmap {match name} $text_pins {set name}]]
    dict set headers $corner $header

    set parsed [expr {[dict size $header] == 8 && [dict size $periods] == 2 && [dict size [dict get $trees clk]] + [dict size [dict get $trees pclk]] == 4}]
    set read_ok [expr {$parsed && ![catch {read_liberty -corner $corner $views/aeq_$corner.lib} message]}]
    if {!$read_ok} {
        result "$corner liberty read" 0 [expr {$parsed ? $message : "cannot find the library name, units, operating point, minimum periods or clock-tree paths"}]
        finish
    }
    set units_ok [expr {[dict get $header time_unit] eq "1ps" && [dict get $header load_unit] eq "1,fF" && [dict get $header library] eq "aeq_$corner"}]
    result "$corner liberty header" $units_ok \
        "library [dict get $header library], [dict get $header voltage] V, [dict get $header temperature] C, units [dict get $header time_unit] and [dict get $header load_unit]"
}
set slow [dict get $headers ss]
set fast [dict get $headers ff]
result "corners" [expr {[dict get $slow voltage] == 0.63 && [dict get $slow temperature] == 100.0 && [dict get $fast voltage] > [dict get $slow voltage]}] \
    "SS at [dict get $slow voltage] V and [dict get $slow temperature] C as the specification times it, FF at [dict get $fast voltage] V and [dict get $fast temperature] C"

# LIBERTY PINS AND ARCS
# Each port bit needs its own arcs to its own clock: setup and hold for an input, clock-to-output for an output,
# setup alone for a reset pin, none where no arc is expected, and period, pulse width and clock-tree paths for a clock.
set expected_roles {
    input {setup hold}
    output {{Reg Clk to Q}}
    reset {setup}
    none {}
    clock {{max clock tree path} {min clock tree path} period width}
}
foreach corner $corners {
    set cell [get_lib_cells aeq_$corner/aeq]
    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
        dict lappend arcs [get_full_name [$arc_set to]] [list [get_full_name [$arc_set from]] [$arc_set role]]
    }
    set lib_pins [lsort [lmap pin [get_lib_pins aeq_$corner/aeq/*] {get_full_name $pin}]]
    set text_pins [dict get $headers $corner pins]
    set rtl_pins [lsort [dict keys $ports]]
    set extra_pins {}
    foreach pin $lib_pins {
        if {$pin ni $rtl_pins} {
            lappend extra_pins $pin
        }
    }
    result "$corner liberty pin set" [expr {$lib_pins eq $text_pins && [llength $extra_pins] == 0}] \
        "[llength $lib_pins] pins read of [llength $text_pins] in the text[expr {[llength $extra_pins] ? ", not in the RTL: $extra_pins" : ""}]"

    set bad 0
    foreach {port direction} $ports {
        set lib_pin [get_lib_pins -quiet aeq_$corner/aeq/$port]
        if {[llength $lib_pin] == 0} {
            result "$corner liberty pin $port" 0 "missing from the Liberty"
            incr bad
            continue
        }
        set lib_direction [get_property $lib_pin direction]
        set clock [port_clocks $port]
        set kind [port_kind $port $direction]
        set found [expr {[dict exists $arcs $port] ? [dict get $arcs $port] : {}}]
        set roles [lsort -unique [lmap arc $found {lindex $arc 1}]]
        set strangers {}
        set missing {}
        foreach arc $found {
            if {[lindex $arc 0] ni $clock} {
                lappend strangers [lindex $arc 0]
            }
        }
        if {[llength $found]} {
            foreach wanted_clock $clock {
                if {$wanted_clock ni [lmap arc $found {lindex $arc 0}]} {
                    lappend missing $wanted_clock
                }
            }
        }
        set strangers [lsort -unique $strangers]
        set wanted [lsort [dict get $expected_roles $kind]]
        if {$lib_direction ne $direction || $roles ne $wanted || [llength $strangers] || [llength $missing]} {
            result "$corner liberty pin $port" 0 \
                "direction $lib_direction, arcs to [join $clock { and }] '[join $roles ,]', expected '[join $wanted ,]'[expr {[llength $strangers] ? ", arcs to $strangers" : ""}][expr {[llength $missing] ? ", no arc to $missing" : ""}]"
            incr bad
        }
    }
    result "$corner liberty arcs" [expr {$bad == 0}] "[expr {[dict size $ports] - $bad}] of [dict size $ports] port bits with the arcs of their kind and clock"
}

# TOP
# A top with one instance and every port brought out, linked against the views.
set top_file $out_dir/aeq_top.v
set file [open $top_file w]
puts $file "module aeq_top ("
set declarations {}
set connections {}
set buses {}
foreach {port direction} $ports {
    regexp {^(\w+)(?:\[(\d+)\])?$} $port -> base bit
    if {$bit eq ""} {
        dict set buses $base [list $direction {}]
    } else {
        dict set buses $base [list $direction [expr {[dict exists $buses $base] ? max($bit, [lindex [dict get $buses $base] 1]) : $bit}]]
    }
}
dict for {base entry} $buses {
    lassign $entry direction high
    lappend declarations "    $direction [expr {$high eq {} ? {} : "\[$high:0\] "}]$base"
    lappend connections "        .$base\($base\)"
}
puts $file [join $declarations ",\n"]
puts $file ");"
puts $file "    aeq u_aeq ("
puts $file [join $connections ",\n"]
puts $file "    );"
puts $file "endmodule"
close $file

read_verilog $top_file
if {[catch {link_design aeq_top} message]} {
    result link 0 $message
    finish
}
set unlinked {}
foreach {port direction} $ports {
    if {[llength [get_pins -quiet u_aeq/$port]] == 0} {
        lappend unlinked $port
    }
}
result link [expr {[llength $unlinked] == 0}] \
    [expr {[llength $unlinked] ? "no instance pin for [join [lrange $unlinked 0 9] {, }]" : "aeq_top links one aeq with [dict size $ports] port bits, top in $top_file"}]

# MACRO PATHS
# The netlist pass lists which ports have a path to or from an SRAM. Their figures rest on the typical-only SRAM views.
set touches {}
if {[file exists $out_dir/netlist_ports.txt]} {
    set file [open $out_dir/netlist_ports.txt]
    foreach line [split [string trim [read $file]] \n] {
        if {[llength $line] == 3} {
            dict set touches [lindex $line 0] [lindex $line 2]
        }
    }
    close $file
}
set netlist_ports [lsort [dict keys $touches]]
set sram_ports [dict keys [dict filter $touches value sram]]
result "netlist ports" [expr {$netlist_ports eq [lsort [dict keys $ports]]}] \
    "[llength $netlist_ports] port bits in aeq.v, reaching an SRAM: [expr {[llength $sram_ports] ? $sram_ports : "none"}]"

proc estimate {port_list} {
    global touches
    foreach port $port_list {
        if {[dict exists $touches $port] && [dict get $touches $port] eq "sram"} {
            return ", estimate with SRAM paths"
        }
    }
    return ""
}

# TIMING
# The figures are read at 20 ps input and clock transition and at the specification's load on every output.
create_clock -name clk -period [dict get $period clk] [get_ports clk]
create_clock -name pclk -period [dict get $period pclk] [get_ports pclk]
set_input_transition 20 [all_inputs]
set_load $load [all_outputs]
foreach {port direction} $ports {
    set kind [port_kind $port $direction]
    if {$kind in {input reset}} {
        set_input_delay 0 -clock [port_clock $port] [get_ports $port]
    } elseif {$kind eq "output"} {
        set_output_delay 0 -clock [port_clock $port] [get_ports $port]
    }
}

# View figures at the block's pins, with the clock at its pin: setup and hold of each input, the late and early clock-to-output of each output.
set_propagated_clock [all_clocks]
set figures {}
foreach corner $corners {
    foreach {port direction} $ports {
        set kind [port_kind $port $direction]
        foreach side {max min} {
            if {$kind in {input reset}} {
                set ends [find_timing_paths -from [get_ports $port] -path_delay $side -corner $corner]
                if {[llength $ends] && [[lindex $ends 0] is_check]} {
                    dict set figures $corner $port $side [sta::time_sta_ui [[lindex $ends 0] margin]]
                }
            } elseif {$kind eq "output"} {
                set ends [find_timing_paths -to [get_ports $port] -path_delay $side -corner $corner]
                if {[llength $ends]} {
                    dict set figures $corner $port $side [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
                }
            }
        }
    }
}

# CLOCKS
# Insertion is the early and late clock-tree path of the views, and the minimum period must fit the clock.
set insertion {}
foreach corner $corners {
    foreach clock {clk pclk} {
        set early [dict get $headers $corner trees $clock min]
        set late [dict get $headers $corner trees $clock max]
        dict set insertion $corner $clock [list $early $late]
        set minimum [dict get $headers $corner periods $clock]
        result "$corner $clock" [expr {$early > 0 && $late >= $early && $minimum <= [dict get $period $clock]}] \
            "insertion [ps $early] to [ps $late] ps, minimum period [ps $minimum] ps of [ps [dict get $period $clock]] ps[estimate $clock]"
    }
}

# PORT BUDGETS
# The budgets count from the clock at the block's registers, which the neighbours' clocks are balanced to. Seen from
# the block's clock pin that clock comes one insertion later, and each check takes the early or late end that hurts it.
puts "check_views: rule, inputs D + Ll + setup <= T - u_setup and hold <= Dmin + Le - u_hold,\
outputs D + c2o_late <= T + Le - u_setup and c2o_early >= Ll - Dmin + u_hold, with L the views' insertion (Le early, Ll late)\
and D the budget from the clock at the registers"
foreach corner $corners {
    set groups {}
    foreach {port direction} $ports {
        set kind [port_kind $port $direction]
        if {$kind in {input output reset}} {
            dict lappend groups [list [port_group $port] [port_clock $port] $kind] $port
        }
    }
    dict for {key members} $groups {
        lassign $key group clock kind
        lassign [dict get $uncertainty $clock] hold_uncertainty setup_uncertainty
        lassign [dict get $insertion $corner $clock] early late
        set clock_period [dict get $period $clock]
        set missing {}
        set budgets {}
        set worst_setup ""
        set worst_hold ""
        set largest {}
        set smallest {}
        foreach port $members {
            if {![dict exists $figures $corner $port max] || ($kind ne "reset" && ![dict exists $figures $corner $port min])} {
                lappend missing $port
                continue
            }
            set late_figure [dict get $figures $corner $port max]
            dict set largest max [expr {[dict exists $largest max] ? max([dict get $largest max], $late_figure) : $late_figure}]
            if {$kind eq "reset"} {
                continue
            }
            set early_figure [dict get $figures $corner $port min]
            dict set smallest min [expr {[dict exists $smallest min] ? min([dict get $smallest min], $early_figure) : $early_figure}]
            dict set largest min [expr {[dict exists $largest min] ? max([dict get $largest min], $early_figure) : $early_figure}]
            set budget [port_budget $port]
            if {[llength $budget] != 2} {
                lappend missing $port
                continue
            }
            lassign $budget low high
            lappend budgets [ps $high]
            if {$kind eq "input"} {
                set setup_slack [expr {$clock_period - $setup_uncertainty - $high - $late - $late_figure}]
                set hold_slack [expr {$low + $early - $hold_uncertainty - $early_figure}]
            } else {
                set setup_slack [expr {$clock_period + $early - $setup_uncertainty - $high - $late_figure}]
                set hold_slack [expr {$early_figure - $late + $low - $hold_uncertainty}]
            }
            if {$worst_setup eq "" || $setup_slack < [lindex $worst_setup 0]} {
                set worst_setup [list $setup_slack $port]
            }
            if {$worst_hold eq "" || $hold_slack < [lindex $worst_hold 0]} {
                set worst_hold [list $hold_slack $port]
            }
        }
        set name "$corner [string map {" " _} $group] $clock"
        if {[llength $missing]} {
            result $name 0 "no timed arc or no budget for [join [lrange $missing 0 9] {, }]"
            continue
        }
        set count "[llength $members] [expr {[llength $members] == 1 ? "port" : "ports"}]"
        if {$kind eq "reset"} {
            result $name 1 "$count, setup up to [ps [dict get $largest max]] ps, asynchronous, no budget"
            continue
        }
        set budget_text "budget [join [lsort -unique -real $budgets] /] ps"
        if {$kind eq "input"} {
            set figure_text "setup up to [ps [dict get $largest max]] ps, hold up to [ps [dict get $largest min]] ps"
        } else {
            set figure_text "clock-to-output [ps [dict get $smallest min]] to [ps [dict get $largest max]] ps"
        }
        result $name [expr {[lindex $worst_setup 0] >= 0 && [lindex $worst_hold 0] >= 0}] \
            "$count, $budget_text, $figure_text, slack setup [ps [lindex $worst_setup 0]] ps ([lindex $worst_setup 1]), hold [ps [lindex $worst_hold 0]] ps ([lindex $worst_hold 1])[estimate $members]"
    }
}

# CORNERS
# FF must be faster than SS on every clock-to-output, on the insertion and on the minimum period.
set slower {}
set compared 0
foreach {port direction} $ports {
    if {[port_kind $port $direction] ne "output"} {
        continue
    }
    foreach side {max min} {
        if {![dict exists $figures ss $port $side] || ![dict exists $figures ff $port $side]} {
            continue
        }
        incr compared
        if {[dict get $figures ff $port $side] >= [dict get $figures ss $port $side]} {
            lappend slower "$port $side"
        }
    }
}
result "ss/ff clock-to-output" [expr {$compared > 0 && [llength $slower] == 0}] \
    "FF faster on [expr {$compared - [llength $slower]}] of $compared late and early arcs[expr {[llength $slower] ? ", not on [join [lrange $slower 0 5] {, }]" : ""}]"
foreach clock {clk pclk} {
    lassign [dict get $insertion ss $clock] slow_early slow_late
    lassign [dict get $insertion ff $clock] fast_early fast_late
    set slow_period [dict get $headers ss periods $clock]
    set fast_period [dict get $headers ff periods $clock]
    result "ss/ff $clock" [expr {$fast_early < $slow_early && $fast_late < $slow_late && $fast_period < $slow_period}] \
        "insertion [ps $slow_early] to [ps $slow_late] ps at SS, [ps $fast_early] to [ps $fast_late] ps at FF, minimum period [ps $slow_period] and [ps $fast_period] ps[estimate $clock]"
}

# PARASITICS
# Both corners take one extraction, so the two SPEF files are expected to be the same.
set same [expr {[file size $views/aeq_ss.spef] == [file size $views/aeq_ff.spef]}]
if {$same} {
    set slow_file [open $views/aeq_ss.spef rb]
    set fast_file [open $views/aeq_ff.spef rb]
    while {$same && ![eof $slow_file]} {
        set same [expr {[read $slow_file 1048576] eq [read $fast_file 1048576]}]
    }
    close $slow_file
    close $fast_file
}
puts "check_views: spef SS and FF [expr {$same ? {are the same extraction} : {differ}}]"

finish
