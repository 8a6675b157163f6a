# The project's checks of the placed and routed design, pointed at the ECO's database and netlist.
set db build/eco1/flow/final.odb
set start_db $db
set netlist build/eco1/flow/synth.v
set spef build/eco1/flow/final_ss.spef
source scripts/$::env(CHECK).tcl
