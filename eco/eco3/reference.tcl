set platform /opt/orfs/flow/platforms/asap7

# TECHNOLOGY AND NETLIST
# The equivalence checks take release 2.2's synthesized netlist with the change list applied to spare cells of the same
# names, so that every register and copy keeps the name and the readers that the ECO's netlist has.
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram_256x64.lef
read_verilog build/base/synth.v
link_design aeq
set block [ord::get_db_block]
source flow/spares.tcl

# SPARES
# Each spare of the change list is made with its master, and every input that the list leaves open is tied low, as the
# spare's own tie cell holds it in the layout.
set spares {}
set handle [open eco/eco3/spares.txt]
foreach line [split [read $handle] "\n"] {
    if {![string match #* $line] && [llength $line] >= 3} {
        dict set spares [lindex $line 0] [lindex $line 2]
    }
}
close $handle

set masters {}
foreach {kind master} $spare_kinds {
    dict set masters $kind $master
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] eco3_reference_tie]
set low [odb::dbNet_create $block eco3_reference_low]
[$tie findITerm L] connect $low
# A spare is made when the change list first names it, so that the scan and hold gates of the layout stay out.
proc spare {gate} {
    set name [dict get $::spares $gate]
    if {[$::block findInst $name] eq "NULL"} {
        regexp {^spare_\d+_\d+_([a-z0-9]+)_\d+$} $name -> kind
        odb::dbInst_create $::block [[ord::get_db] findMaster [dict get $::masters $kind]] $name
        lappend ::made $gate
    }
    return [instance $name]
}
set made {}

set touched {}
set new_nets {}
source eco/eco3/changes.tcl

foreach gate $made {
    set inst [spare $gate]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$iterm getNet] eq "NULL" && [$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            $iterm connect $low
        }
    }
    if {[$inst findITerm CLK] ne "NULL"} {
        [$inst findITerm CLK] connect [$block findNet clk]
    }
}

write_verilog build/flow/reference.v
