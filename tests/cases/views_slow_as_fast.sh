#!/usr/bin/env bash
set -u
copy=build/views_slow_as_fast

# DAMAGED COPY
# The SS Liberty under the FF name and operating point, as a view written from the wrong corner would be.
rm -rf "$copy"
mkdir -p "$copy"
for view in build/views/aeq.gds build/views/aeq.lef build/views/aeq_ss.lib build/views/aeq_ff.lib build/views/aeq.v build/views/aeq_ss.spef build/views/aeq_ff.spef build/views/aeq_func.sdc build/views/aeq_shift.sdc; do
    ln -s "$(realpath "$view")" "$copy/"
done
rm "$copy/aeq_ff.lib"
fast_voltage=$(sed -n 's/^ *nom_voltage : \([0-9.]*\);/\1/p' build/views/aeq_ff.lib)
fast_temperature=$(sed -n 's/^ *nom_temperature : \([-0-9.]*\);/\1/p' build/views/aeq_ff.lib)
sed -e 's/^library (aeq_ss)/library (aeq_ff)/' \
    -e "s/^\( *nom_voltage : \)[0-9.]*;/\1$fast_voltage;/" \
    -e "s/^\( *nom_temperature : \)[-0-9.]*;/\1$fast_temperature;/" \
    build/views/aeq_ss.lib > "$copy/aeq_ff.lib"

# CHECK
if make check-views CHECK_VIEWS="$copy" > "$copy.log" 2>&1; then
    echo "views_slow_as_fast: FAIL (the view check passed SS figures as FF)"
    exit 1
fi
grep 'check_views: .*FAIL' "$copy.log"
if ! grep -qF "check_views: ss/ff clock-to-output FAIL" "$copy.log"; then
    echo "views_slow_as_fast: FAIL (the view check failed, but not on the corner comparison)"
    exit 1
fi
echo "views_slow_as_fast: PASS (the view check fails on FF figures that are not faster than SS)"
