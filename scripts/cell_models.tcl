set out [lindex $argv 0]
set platform /opt/orfs/flow/platforms/asap7
set flavours {L SL R}

proc read_text {path} {
    set channel [open $path r]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

# Liberty function to Verilog, four-state: ! is ~, * is &, + is |.
proc expression {text cell} {
    set text [string trim $text]
    if {[regexp {[A-Za-z0-9_)]\s+[A-Za-z0-9_(!]} $text] || [string first ' $text] >= 0} {
        error "$cell: function \"$text\" uses a form that is not translated"
    }
    set text [string map {! ~ * & + |} $text]
    regsub -all {\m([01])\M} $text {1'b\1} text
    if {![regexp {^[A-Za-z0-9_ ()&|~^']+$} $text]} {
        error "$cell: function \"$text\" holds an unknown operator"
    }
    return $text
}

# LIBERTY
# One pass over each file, tracking groups by their braces. Strings may run over several lines (statetable), so braces inside them are skipped.
proc read_liberty {path cells_var order_var} {
    upvar $cells_var cells
    upvar $order_var order
    set stack {}
    set in_string 0
    set cell ""
    set pin ""
    foreach line [split [read_text $path] \n] {
        if {$in_string} {
            set quote [string first \" $line]
            if {$quote < 0} {
                continue
            }
            set in_string 0
            set line [string range $line [expr {$quote + 1}] end]
        }
        set bare [regsub -all {"[^"]*"} $line {}]
        set quote [string first \" $bare]
        if {$quote >= 0} {
            set in_string 1
            set bare [string range $bare 0 [expr {$quote - 1}]]
        }

        set top [lindex $stack end]
        if {$top eq "pin" && [llength $stack] == 3} {
            if {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
                dict set cells $cell pins $pin direction $direction
            } elseif {[regexp {^\s*(function|state_function)\s*:\s*"([^"]*)"} $line -> - function]} {
                dict set cells $cell pins $pin function $function
            } elseif {[regexp {^\s*clock_gate_(\w+)_pin\s*:\s*true} $line -> role]} {
                dict set cells $cell gate $role $pin
            }
        } elseif {$top in {ff latch} && [llength $stack] == 3} {
            if {[regexp {^\s*(\w+)\s*:\s*"([^"]*)"} $line -> key value]} {
                dict set cells $cell storage $key $value
            }
        } elseif {$top eq "cell" && [llength $stack] == 2} {
            if {[regexp {^\s*clock_gating_integrated_cell\s*:\s*(\w+)} $line -> kind]} {
                dict set cells $cell gate kind $kind
            }
        }

        if {[regexp {^\s*(\w+)\s*\(([^)]*)\)\s*\{} $line -> group argument]} {
            set argument [string trim $argument " \""]
            if {$group eq "cell" && [llength $stack] == 1} {
                set cell $argument
                lappend order $cell
                dict set cells $cell pins {}
            } elseif {$group eq "pin" && [llength $stack] == 2} {
                set pin $argument
                dict set cells $cell pins $pin {}
            } elseif {$group in {ff latch statetable} && [llength $stack] == 2} {
                dict set cells $cell storage [dict create group $group variables [split [string map {" " ""} $argument] ,]]
            }
            lappend stack $group
        }
        set closes [regexp -all {\}} $bare]
        if {$closes} {
            set stack [lrange $stack 0 end-$closes]
        }
    }
}

# MODULES
proc cell_module {name cell} {
    set inputs {}
    set outputs {}
    dict for {pin attributes} [dict get $cell pins] {
        if {![dict exists $attributes direction]} {
            continue
        }
        switch [dict get $attributes direction] {
            input {lappend inputs $pin}
            output {lappend outputs $pin}
        }
    }
    set lines [list "module $name ([join [concat $outputs $inputs] {, }]);"]
    foreach pin $inputs {
        lappend lines "    input $pin;"
    }
    foreach pin $outputs {
        lappend lines "    output $pin;"
    }

    if {[dict exists $cell gate kind]} {
        set kind [dict get $cell gate kind]
        if {$kind ni {latch_posedge latch_posedge_precontrol}} {
            error "$name: clock gate of kind $kind is not modelled"
        }
        set clock [dict get $cell gate clock]
        set enable [dict get $cell gate enable]
        if {[dict exists $cell gate test]} {
            set enable "$enable | [dict get $cell gate test]"
        }
        # The enable latch is open while the clock is low. An unknown clock makes it unknown unless its input agrees.
        lappend lines "    reg enable_latch;" \
            "    always @(*)" \
            "        if ($clock === 1'b0)" \
            "            enable_latch = $enable;" \
            "        else if ($clock !== 1'b1 && ($enable) !== enable_latch)" \
            "            enable_latch = 1'bx;" \
            "    assign [dict get $cell gate out] = $clock & enable_latch;"
    } elseif {[dict exists $cell storage]} {
        set storage [dict get $cell storage]
        if {[dict exists $storage clear] || [dict exists $storage preset]} {
            return ""
        }
        lassign [dict get $storage variables] state complement
        lappend lines "    reg $state;" "    wire $complement = ~$state;"
        if {[dict get $storage group] eq "ff"} {
            set next [expression [dict get $storage next_state] $name]
            set clocked [expression [dict get $storage clocked_on] $name]
            # A rising edge that ends unknown keeps the state only where the data agrees with it.
            lappend lines "    wire clocked = $clocked;" \
                "    always @(posedge clocked)" \
                "        $state <= clocked === 1'b1 ? $next : (($next) === $state ? $state : 1'bx);"
        } elseif {[dict get $storage group] eq "latch"} {
            set data [expression [dict get $storage data_in] $name]
            set enable [expression [dict get $storage enable] $name]
            lappend lines "    always @(*)" \
                "        if (($enable) === 1'b1)" \
                "            $state = $data;" \
                "        else if (($enable) !== 1'b0 && ($data) !== $state)" \
                "            $state = 1'bx;"
        } else {
            return ""
        }
        foreach pin $outputs {
            lappend lines "    assign $pin = [expression [dict get $cell pins $pin function] $name];"
        }
    } else {
        foreach pin $outputs {
            if {![dict exists $cell pins $pin function]} {
                return ""
            }
            lappend lines "    assign $pin = [expression [dict get $cell pins $pin function] $name];"
        }
    }
    lappend lines "endmodule" ""
    return [join $lines \n]
}

# CELLS
set cells {}
set order {}
foreach flavour $flavours {
    set vt [dict get {L LVT SL SLVT R RVT} $flavour]
    foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_TT_nldm_*.lib*]] {
        read_liberty $library cells order
    }
}

set text {}
set skipped {}
foreach name $order {
    set module [cell_module $name [dict get $cells $name]]
    if {$module eq ""} {
        lappend skipped $name
        continue
    }
    append text $module \n
}

# Taps, fillers and decaps have supply pins only and stand in a netlist as empty instances.
set spacers 0
foreach flavour $flavours {
    set signal_pins {}
    foreach line [split [read_text $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef] \n] {
        if {[regexp {^MACRO (\S+)} $line -> macro]} {
            dict set signal_pins $macro 0
        } elseif {[regexp {^\s*USE (SIGNAL|CLOCK)} $line]} {
            dict incr signal_pins $macro
        }
    }
    dict for {macro count} $signal_pins {
        if {$count == 0 && ![dict exists $cells $macro]} {
            append text "module $macro;\nendmodule\n\n"
            incr spacers
        }
    }
}

set channel [open $out w]
puts -nonewline $channel $text
close $channel
puts "Cell models: [expr {[llength $order] - [llength $skipped]}] cells and $spacers spacers in $out"
if {[llength $skipped]} {
    puts "Cell models: left out (set or reset pin, or no function): [join $skipped {, }]"
}
