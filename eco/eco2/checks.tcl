# The project's checks of the placed and routed design, pointed at the ECO's database and netlist.
set db build/flow/final.odb
set start_db $db
set netlist build/flow/synth.v
set spef build/flow/final_ss.spef
source scripts/$::env(CHECK).tcl
