import sys
import tomllib

# One line per fact of a mode, for check_views.tcl: the functional mode, or the one that --mode names
arguments = sys.argv[1:]
mode = "func"
if arguments[:1] == ["--mode"]:
    mode = arguments[1]
    arguments = arguments[2:]
tables = [tomllib.load(open(name, "rb")) for name in arguments]


def in_mode(entry):
    return "modes" not in entry or mode in entry["modes"]


for table in tables:
    timing = table.get("timing", {})
    for clock in timing.get("clock", []):
        if in_mode(clock):
            hold, setup = clock["uncertainty_ns"]
            print("clock", clock["name"], clock["period_ns"], hold, setup)
    for port in timing.get("port", []):
        if not in_mode(port):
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
