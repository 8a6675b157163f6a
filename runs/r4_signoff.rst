R4: whole sign-off with every check of the command passing but the record
==========================================================================

After the fixes of R3 and the lock-sum fix in the RTL (commit ``3509e26``), the block was
rebuilt from synthesis and signed off with ``make signoff`` (``-j 4``, 39 minutes). Every
check of the sign-off command passed but ``record``, which failed because
``runs/signoff.csv`` did not exist yet.

.. code-block:: text

   FAIL  record
   setup_slack_func_SS_ns 0.0426   hold_slack_ns 0.0116
   clock_latency_ns 0.220          clock_skew_ns 0.0239
   ir_drop_pct 0.80                power_mw 36.7
   placed_cells 57664              drc_violations 0

Our own scripts on the same build: ``check_clock`` gave 251.7 ps insertion and 25.2 ps
skew over all 9,618 sinks with the SRAM clock pins, ``check_vt`` 0% SLVT, and
``check_fanout`` failed with eight symbol output registers at 25 to 32 loads.

.. code-block:: text

   check_fanout: 9610 clk registers, largest load count 32, limit 24
     32 loads: u_filter.symbol\[1\]\[0\]\[3\]
   check_fanout: FAIL (8 registers over 24 loads)

Cause: the symbol registers drive the symbol pins and also the error units' squares and
differences. Synthesis refuses to copy a register that drives a port (and copies by
count were refused the same way), so the copy belongs in the RTL. The fix (commit
``02602ce``) gives the error units their own copy of the symbol registers, loaded at the
same edge. See R5.
