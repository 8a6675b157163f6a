# CHANGE LIST
# The gates of the change, each on the spare chosen for it, as nets by name: an existing net of release 2.2, or a new
# net named eco3_*, which the gate that drives it names first. The caller defines block, spares and touched.
proc instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO 3: no instance $name"
    }
    return $inst
}

proc pin_net {name pin} {
    set net [[[instance $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "ECO 3: $name/$pin is not connected"
    }
    return $net
}

proc connect_pin {inst pin net_name} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO 3: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        $iterm disconnect
    }
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match eco3_* $net_name]} {
            error "ECO 3: no net $net_name"
        }
        set net [odb::dbNet_create $::block $net_name]
        lappend ::new_nets $net_name
    }
    $iterm connect $net
    dict set ::touched $net_name 1
}

proc gate {name pins} {
    set inst [spare $name]
    $inst setDoNotTouch 0
    foreach {pin net} $pins {
        connect_pin $inst $pin $net
    }
    $inst setDoNotTouch 1
    puts [format "ECO 3: %-4s %-28s %s" $name [$inst getName] $pins]
}

# A register's D pin leaves its net for the net named. Released registers carry no dont_touch.
proc move_pin {register pin net_name} {
    connect_pin [instance $register] $pin $net_name
}

# ADDRESS DECODE
# 0x02C is word 11: held_address[10:0] = 000_0000_1011. The existing nets, as the cone search finds them in release
# 2.2's final netlist: _019852_ a1, _024395_ a0, _019854_ a3, _000492_ ~a2, _033305_ a[8:4] = 0, _033304_ a10 | a9,
# _026099_ perform, _020073_ held_write, _024399_ held_wdata[0], _006219_ ~centre_load[1], _017743_
# u_adapt.reset_replica[0] and _007520_ ~core_in_reset.
gate G1 {A _019852_ B _024395_ Y eco3_address_low_n}
gate G2 {A _019854_ B _000492_ Y eco3_address_mid_n}
gate G3 {A _026099_ B _033305_ Y eco3_perform_page_n}
gate G4 {A eco3_address_low_n B eco3_address_mid_n Y eco3_address_word}
gate G5 {A eco3_perform_page_n B _033304_ Y eco3_perform_page}
gate G6 {A eco3_address_word B eco3_perform_page Y eco3_access_n}

# PSLVERR
# An access to COLDSTART is performed and answered without the error of an unknown address.
set error_next [[pin_net {u_regs.acknowledge_error$_DFFE_PP_} D] getName]
gate G8 [list A1 $error_next A2 eco3_access_n Y eco3_error_next]
move_pin {u_regs.acknowledge_error$_DFFE_PP_} D eco3_error_next

# CLEAR AND SET
# The register holds, sets from the delayed default load and clears on a write of 1, and the core reset state holds
# it at 0, since the spare flip-flop has no reset.
gate G9 {A _020073_ B _024399_ Y eco3_write_one_n}
gate G10 {A eco3_access_n B eco3_write_one_n Y eco3_clear}
# The default load comes from the tap bank, far from the register file, so a buffer beside the tap bank takes it, and
# the long wire is the buffer's own.
gate G17 {A _006219_ Y eco3_centre_n}
gate G13 {A eco3_centre_n B _017743_ Y eco3_load_next}
gate F1 {D eco3_load_next QN eco3_load_n}
gate F2 {D eco3_cold_start_next QN eco3_cold_start_n}
gate G11 {A1 eco3_cold_start_n A2 eco3_clear B eco3_load_n Y eco3_cold_hold}
gate G12 {A1 _007520_ A2 eco3_cold_hold Y eco3_cold_start_next}

# READ DATA
# A read of COLDSTART puts bit 0 into the acknowledge data. Every other read keeps its data.
gate G14 {A eco3_access_n B _020073_ Y eco3_read}
gate G15 {A eco3_cold_start_n Y eco3_cold_start}
set rdata_next [[pin_net {u_regs.acknowledge_rdata[0]$_DFFE_PP_} D] getName]
gate G16 [list A1 $rdata_next A2 $rdata_next B1 eco3_cold_start B2 eco3_read Y eco3_rdata_next]
move_pin {u_regs.acknowledge_rdata[0]$_DFFE_PP_} D eco3_rdata_next
