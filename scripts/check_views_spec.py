import sys
import tomllib

# One line per fact of the functional mode, for check_views.tcl
tables = [tomllib.load(open(name, "rb")) for name in sys.argv[1:]]


def functional(entry):
    return "modes" not in entry or "func" in entry["modes"]


for table in tables:
    timing = table.get("timing", {})
    for clock in timing.get("clock", []):
        if functional(clock):
            hold, setup = clock["uncertainty_ns"]
            print("clock", clock["name"], clock["period_ns"], hold, setup)
    for port in timing.get("port", []):
        if not functional(port):
            continue
        for key in ("input_ns", "output_ns", "input_pct", "output_pct"):
            if key in port:
                low, high = port[key]
                print("budget", port["name"], key, low, high)
        if port["name"] == "*" and "load_ff" in port:
            print("load", port["load_ff"])
    for allow in table.get("allow", []):
        if allow["what"] == "unread_input":
            for name in allow["names"]:
                print("unread", name)
    for goal in table.get("goal", []):
        if goal["figure"] == "die_area_um2":
            print("die_area", goal["min"], goal["max"])
