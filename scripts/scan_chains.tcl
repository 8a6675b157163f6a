lassign $argv netlist list_file args_file
set chains 8

proc fail {message} {
    puts "Scan chains: FAIL, $message"
    exit 1
}

# NETLIST
set channel [open $netlist r]
set text [read $channel]
close $channel
regsub -all {/\*.*?\*/} $text {} text
regsub -all {//[^\n]*} $text {} text

set cells {}
set pins {}
set loads {}
set alias {}

proc canonical {net} {
    global alias
    while {[dict exists $alias $net]} {
        set net [dict get $alias $net]
    }
    return $net
}

foreach statement [split $text {;}] {
    set statement [string trim [regsub {^\s*endmodule\s*} $statement {}]]
    if {$statement eq "" || [regexp {^(module|input|output|inout|wire)\s} $statement]} {
        continue
    }
    if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
        set left [canonical $left]
        set right [canonical $right]
        if {$left ne $right} {
            dict set alias $left $right
        }
        continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell inst body]} {
        fail "cannot read \"[string range $statement 0 80]\""
    }
    dict set cells $inst $cell
    foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
        dict set pins $inst $pin $net
    }
}

# Loads are gathered after all assigns are known, so that every name of a net maps to one.
dict for {inst connections} $pins {
    dict for {pin net} $connections {
        dict lappend loads [canonical $net] [list $inst $pin]
    }
}

set ports {}
for {set index 0} {$index < $chains} {incr index} {
    dict set ports [canonical "scan_out\[$index\]"] $index
}

proc is_flop {cell} {
    return [regexp {^(DFF|SDF)} $cell]
}

# Buffers and inverters that repair or hold fixing may have put into a scan connection.
proc buffer_inversion {cell} {
    if {[regexp {^(BUF|HB)} $cell]} {
        return 0
    }
    if {[regexp {^(INV|CKINV)} $cell]} {
        return 1
    }
    return -1
}

# Scan inputs and chain ends reached from a net, through buffers and inverters.
proc reach {net inversions} {
    global cells pins loads ports
    set net [canonical $net]
    set found {}
    if {[dict exists $ports $net]} {
        lappend found [list port [dict get $ports $net] $inversions]
    }
    if {![dict exists $loads $net]} {
        return $found
    }
    foreach load [dict get $loads $net] {
        lassign $load inst pin
        set cell [dict get $cells $inst]
        if {[is_flop $cell] && $pin eq "SI"} {
            lappend found [list flop $inst $inversions]
        } elseif {$pin eq "A" && [set inverting [buffer_inversion $cell]] >= 0 && [dict exists $pins $inst Y]} {
            lappend found {*}[reach [dict get $pins $inst Y] [expr {$inversions + $inverting}]]
        }
    }
    return $found
}

# TRACE
set on_chain {}
set rows {}
set plusargs {}
for {set index 0} {$index < $chains} {incr index} {
    set net "scan_in\[$index\]"
    set inversions 0
    set chain {}
    while 1 {
        set found [reach $net $inversions]
        set flops [lsearch -all -inline -index 0 $found flop]
        set ends [lsearch -all -inline -index 0 $found port]
        if {[llength $flops] == 0 && [llength $ends] == 1} {
            lassign [lindex $ends 0] - end inversions
            if {$end != $index} {
                fail "chain $index ends at scan_out\[$end\] after [llength $chain] flip-flops"
            }
            break
        }
        if {[llength $flops] != 1 || [llength $ends] != 0} {
            fail "chain $index has [llength $flops] next flip-flops and [llength $ends] scan outputs after [llength $chain] flip-flops ([lindex $chain end])"
        }
        lassign [lindex $flops 0] - flop inversions
        if {[dict exists $on_chain $flop]} {
            fail "chain $index reaches $flop a second time"
        }
        dict set on_chain $flop $index
        lappend chain $flop
        if {[dict exists $pins $flop QN]} {
            set net [dict get $pins $flop QN]
            incr inversions
        } elseif {[dict exists $pins $flop Q]} {
            set net [dict get $pins $flop Q]
        } else {
            fail "chain $index stops at $flop, whose output is open"
        }
    }
    if {[llength $chain] == 0} {
        fail "chain $index holds no flip-flop"
    }
    set inverting [expr {$inversions % 2}]
    lappend rows [format "%-6d %-7d %-10d %s  %s" $index [llength $chain] $inverting [lindex $chain 0] [lindex $chain end]]
    lappend plusargs "+scan_length$index=[llength $chain]" "+scan_invert$index=$inverting"
    puts "Scan chains: chain $index has [llength $chain] flip-flops, [expr {$inverting ? "inverting" : "not inverting"}]"
}

# Every flip-flop of the netlist must be on a chain, but for spare flip-flops whose output is open.
set off_chain {}
set spares 0
dict for {inst cell} $cells {
    if {[is_flop $cell] && ![dict exists $on_chain $inst]} {
        set output [expr {[dict exists $pins $inst QN] ? [canonical [dict get $pins $inst QN]] : ""}]
        if {[string match {spare_*} [string trimleft $inst \\]] && ($output eq "" || [llength [dict get $loads $output]] <= 1)} {
            incr spares
        } else {
            lappend off_chain $inst
        }
    }
}
if {$spares} {
    puts "Scan chains: $spares spare flip-flops with open outputs stay off the chains"
}
if {[llength $off_chain]} {
    fail "[llength $off_chain] flip-flops are on no chain, such as [lrange $off_chain 0 2]"
}

set channel [open $list_file w]
puts $channel "chain  length  inverting  first and last flip-flop"
puts $channel [join $rows \n]
close $channel
set channel [open $args_file w]
puts $channel [join $plusargs \n]
close $channel
puts "Scan chains: [dict size $on_chain] flip-flops on $chains chains"
