#!/usr/bin/env bash
set -u
copy=build/views_dropped_arc
pin=sample_valid

# DAMAGED COPY
# The hold arc of one input goes from the FF Liberty.
rm -rf "$copy"
mkdir -p "$copy"
for view in build/views/aeq.gds build/views/aeq.lef build/views/aeq_ss.lib build/views/aeq_ff.lib build/views/aeq.v build/views/aeq_ss.spef build/views/aeq_ff.spef build/views/aeq_func.sdc build/views/aeq_shift.sdc; do
    ln -s "$(realpath "$view")" "$copy/"
done
rm "$copy/aeq_ff.lib"
awk -v pin="$pin" '
    $0 ~ "^    pin\\(\"" pin "\"\\)" {inside = 1}
    inside && /^      timing\(\) \{/ {held = $0; holding = 1; next}
    holding {held = held "\n" $0; if ($0 ~ /^      \}/) {holding = 0; if (held !~ /hold_rising/) print held}; next}
    inside && /^    \}/ {inside = 0}
    {print}
' build/views/aeq_ff.lib > "$copy/aeq_ff.lib"

# CHECK
if make check-views CHECK_VIEWS="$copy" > "$copy.log" 2>&1; then
    echo "views_dropped_arc: FAIL (the view check passed an FF Liberty without the hold arc of $pin)"
    exit 1
fi
grep 'check_views: .*FAIL' "$copy.log"
if ! grep -qF "check_views: ff liberty pin $pin FAIL" "$copy.log"; then
    echo "views_dropped_arc: FAIL (the view check failed, but not on $pin)"
    exit 1
fi
echo "views_dropped_arc: PASS (the view check fails on the missing arc)"
