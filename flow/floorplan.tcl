source flow/setup.tcl
source flow/scan.tcl

set block [ord::get_db_block]

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# OUTLINE
# The outline is frozen: a 1.6:1 die of 180.144 x 112.590 um with four rows of margin round the core. The utilization
# that it gives is printed with every flip-flop counted as its scan twin, because the swap comes after the floorplan.
set die_width 180.144
set die_height 112.590
set margin 1.08
set width [expr {$die_width - 2 * $margin}]
set height [expr {$die_height - 2 * $margin}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set master $twin
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%%" \
    $cell_area $macro_area $die_width $die_height $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
set core_right [expr {$margin + $width}]
set core_top [expr {$margin + $height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list $margin $margin $core_right $core_top] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# MACROS
# Each macro sits flush in its corner, turned so that its pin edge faces the die and its clock pin the middle. Instance names sort in path and polarization order (0 before 1, x before y), so the first of each pair goes north.
set macro_at {}
foreach {master_name corners} {fakeram_256x64 {north_west south_west} fakeram7_256x32 {north_east south_east}} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 2} {
        error "expected two instances of $master_name, found [llength $found]"
    }
    foreach name [lsort -dictionary $found] corner $corners {
        dict set macro_at $corner $name
    }
}
dict for {corner name} $macro_at {
    set master [[$block findInst $name] getMaster]
    set macro_width [microns [$master getWidth]]
    set macro_height [microns [$master getHeight]]
    switch $corner {
        north_west {set location [list $margin [expr {$core_top - $macro_height}]]; set orient R180}
        south_west {set location [list $margin $margin]; set orient MY}
        north_east {set location [list [expr {$core_right - $macro_width}] [expr {$core_top - $macro_height}]]; set orient MX}
        south_east {set location [list [expr {$core_right - $macro_width}] $margin]; set orient R0}
    }
    place_macro -macro_name $name -location $location -orientation $orient
    set inst [$block findInst $name]

    # place_macro puts the pins on their tracks and may round a north macro up out of the core, so such a macro moves down one track.
    if {[[$inst getBBox] yMax] > [[$block getCoreArea] yMax]} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name $name -location [list [lindex $location 0] [expr {[lindex $location 1] - 0.048}]] -orientation $orient
    }
    $inst setPlacementStatus FIRM
}

# TAPS
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -distance 25 -halo_width_x 1 -halo_width_y 1

# KEEP-OUTS
# Rows stop 1 um from the macros. Blockages keep logic out of the rest of the 5 um channel along each pin edge. The
# placer may not put a blockage over a fixed cell, so they leave out the columns of tap cells in the channel: the
# row-end caps and, where the tap spacing brings one there, a tap column, which would otherwise leave open row space
# between the caps. The clock step makes the blockages soft, so that hold buffers can go there.
set channel 5.0
dict for {corner name} $macro_at {
    set box [[$block findInst $name] getBBox]
    set bottom [microns [$box yMin]]
    set top [microns [$box yMax]]
    if {[string match *west $corner]} {
        set low [microns [$box xMax]]
        set high [expr {$low + $channel}]
    } else {
        set high [microns [$box xMin]]
        set low [expr {$high - $channel}]
    }
    set columns {}
    foreach inst [$block getInsts] {
        if {![string match TAPCELL* [[$inst getMaster] getName]]} {
            continue
        }
        set cap [$inst getBBox]
        if {[microns [$cap yMax]] <= $bottom || [microns [$cap yMin]] >= $top} {
            continue
        }
        if {[microns [$cap xMax]] > $low && [microns [$cap xMin]] < $high} {
            lappend columns [list [microns [$cap xMin]] [microns [$cap xMax]]]
        }
    }
    # The free spans of the channel between the cap columns, from the far end of the channel towards the macro.
    set start $low
    foreach column [lsort -real -index 0 -unique $columns] {
        lassign $column column_low column_high
        if {$column_low > $start + 0.01} {
            create_blockage -region [list $start $bottom $column_low $top]
        }
        set start [expr {max($start, $column_high)}]
    }
    if {$high > $start + 0.01} {
        create_blockage -region [list $start $bottom $high $top]
    }
}

# PINS
# A grade that takes a release's place on the chip copies that release's pin shapes from its DEF, since the pin placer
# would place them anew for the grade's netlist.
proc place_pins_from {def_file} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set file [open $def_file]
    set text [read $file]
    close $file
    regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units
    set scale [expr {double([$block getDbUnitsPerMicron]) / $def_units}]
    set pins [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
    set placed 0
    foreach {entry name body} [regexp -all -inline {\n\s*-\s+(\S+)(\s+\+[^;]*);} $pins] {
        if {[string match "*SPECIAL*" $body]} {
            continue
        }
        if {![regexp {LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\).*PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\s*$} $body -> layer x1 y1 x2 y2 x y]} {
            error "cannot read the entry of pin $name in $def_file"
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "pin $name of $def_file is no port of the design"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}] \
            [expr {round(($x + $x2) * $scale)}] [expr {round(($y + $y2) * $scale)}]
        $bpin setPlacementStatus PLACED
        incr placed
    }
    set signals 0
    foreach bterm [$block getBTerms] {
        if {![[$bterm getNet] isSpecial]} {
            incr signals
        }
    }
    if {$placed != $signals} {
        error "$def_file places $placed pins, the design has $signals signal ports"
    }
    puts "Pins: $placed pins copied from $def_file"
}

# Samples and symbols take the gaps between the macro pairs at mid-height, 1 um clear of the macros.
proc gap_between {upper lower} {
    set block [ord::get_db_block]
    set low [expr {[microns [[[$block findInst $lower] getBBox] yMax]] + 1.0}]
    set high [expr {[microns [[[$block findInst $upper] getBBox] yMin]] - 1.0}]
    return "$low-$high"
}
set west_gap [gap_between [dict get $macro_at north_west] [dict get $macro_at south_west]]
set east_gap [gap_between [dict get $macro_at north_east] [dict get $macro_at south_east]]
set center [expr {$die_width / 2}]
set south_gap [expr {$center - 35}]-[expr {$center + 35}]
set snapshot_width [microns [[[$block findInst [dict get $macro_at south_west]] getMaster] getWidth]]
set clock_start [expr {$margin + $snapshot_width + $channel + 1.0}]
set_io_pin_constraint -region left:$west_gap -pin_names [get_ports {sample_valid sample_x_i[*] sample_x_q[*] sample_y_i[*] sample_y_q[*]}]
set_io_pin_constraint -region right:$east_gap -pin_names [get_ports {symbol_valid symbol_x_i[*] symbol_x_q[*] symbol_y_i[*] symbol_y_q[*]}]
set_io_pin_constraint -region bottom:$south_gap -pin_names [get_ports {pclk presetn psel penable pwrite paddr[*] pwdata[*] prdata[*] pready pslverr}]
set_io_pin_constraint -region bottom:$south_gap -pin_names [get_ports {frame_start switch_event switch_path rst_n scan_en scan_in[*] scan_out[*]}]
set_io_pin_constraint -region bottom:$clock_start-[expr {$clock_start + 2}] -pin_names [get_ports clk]
if {[info exists pins_from]} {
    place_pins_from $pins_from
} else {
    place_pins -hor_layers M4 -ver_layers M5
}

# POWER
source flow/pdn.tcl

# SPARE CELLS
if {$spare_pitch > 0} {
    source flow/spares.tcl
    insert_spare_cells $spare_pitch
}

# SCAN FLIP-FLOPS
swap_scan_flops

write_db build/flow/floorplan.odb
