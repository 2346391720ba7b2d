A buffer at the bank's clock pin
================================

After run 012 the bank's clock pin carried about 80 fF, mostly the wire from the north edge to the
tree's root in the middle of the bank. With the SDC's ``buf_2`` driving the pin, the pin's own delay
was 0.48 ns at ss, and the insertion delay changed by 0.72 ns between that driver and an ideal edge.
The top would see a bank whose latency follows the strength of its own driver.

The bank's ``clock.tcl`` now puts a ``clkbuf_16`` right at the pin after the tree is built. The tree
builder stops at a buffer that is there before it runs and leaves that buffer's net unbuilt. One trial
did that: the 166 ungated registers hung on one long net, repair added 442 hold buffers and setup
slack fell to 0.12 ns. So the buffer goes in afterwards. It adds
one stage to every sink alike and leaves the balance as it was.

.. list-table::
   :header-rows: 1

   * - run
     - pin capacitance (fF)
     - insertion at ss, buf_2 driver (ns)
     - insertion at ss, ideal edge (ns)
     - ss setup WNS (ns)
     - ff hold WNS (ns)
   * - 012 (placement parasitics)
     - 83
     - 2.85
     - 2.13
     - 2.088
     - 0.093
   * - 013 (placement parasitics)
     - 9
     - 2.57
     - 2.46
     - 2.116
     - 0.093
   * - 013 (extracted)
     - 9
     - 2.45
     - 2.35
     - 2.177
     - 0.096

Sign-off on run 013 gave the same verdict as on run 012, with clock arrivals of 2.446, 1.366 and
0.921 ns at ss, tt and ff, 0.315 ns of skew, 176 ps between the mean and the farthest register on a
port path at ss (1,139 registers, the reset's included), 3.06 ns of functional setup slack at ss and
0.098 ns of hold slack at ff. ``scripts/bank_port_skew.tcl`` finds the 31 data-port registers within
5.1 ps of their mean at ss and 2.6 ps at ff, against the 100 ps budget. Given a budget of 4 ps it
fails at ss, as it must.

With the SRAMs named in the bank's configuration and ``test_mode`` allowed as an unread input, the
whole run on the same database gave ``SIGNOFF PASS acq_bank: 27 passed``. The checks that had not run
before gave 15 of 15 bench runs, 96.6% of lines and 98.2% of branches covered, 26 of 30 mutants caught
(14 of 20 in control logic, exactly the bar of 70%), 24 of 24 gate-level runs, 11.88 mW at tt on the
workload and a static drop of 0.010% on ``VGND`` and 0.008% on ``VPWR`` against 1%. The figures are
recorded in ``runs/signoff.csv``.
