#!/usr/bin/env bash
set -u
copy=build/views_dropped_pin
pin='symbol_x_q[3]'

# DAMAGED COPY
rm -rf "$copy"
mkdir -p "$copy"
for view in build/views/aeq.gds build/views/aeq.lef build/views/aeq_ss.lib build/views/aeq_ff.lib build/views/aeq.v build/views/aeq_ss.spef build/views/aeq_ff.spef build/views/aeq_func.sdc build/views/aeq_shift.sdc; do
    ln -s "$(realpath "$view")" "$copy/"
done
rm "$copy/aeq.lef"
awk -v pin="$pin" '$1 == "PIN" && $2 == pin {skip = 1} !skip {print} $1 == "END" && $2 == pin {skip = 0}' build/views/aeq.lef > "$copy/aeq.lef"

# CHECK
if make check-views CHECK_VIEWS="$copy" > "$copy.log" 2>&1; then
    echo "views_dropped_pin: FAIL (the view check passed a LEF without $pin)"
    exit 1
fi
grep 'check_views: .*FAIL' "$copy.log"
if ! grep -qF "check_views: lef pin $pin FAIL" "$copy.log"; then
    echo "views_dropped_pin: FAIL (the view check failed, but not on $pin)"
    exit 1
fi
echo "views_dropped_pin: PASS (the view check fails on the missing pin)"
