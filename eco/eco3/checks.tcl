# The project's checks of the placed and routed design, pointed at the ECO's database. The netlist that sets the
# starting utilization is release 2.2's, since the ECO adds no cell.
set db build/flow/final.odb
set start_db $db
set netlist build/base/synth.v
set spef build/flow/final_ss.spef
source scripts/$::env(CHECK).tcl
