First synthesis and the number of patch slots
=============================================

Run: ``make place`` at commit 8b046a3 (``PATCH_SLOTS`` = 32), and the same flow with
``PATCH_SLOTS`` = 48 in a scratch build, both at 4 to 8 threads, synthesis at the slow corner
aiming at 1,066.7 ps.

The requirements place the design near 50,000 cells and let the number of patch slots move
that, from 16 to 48. The first synthesis came out far smaller than the plan's estimate, so we
took the largest allowed value. The extra slots cost 3,500 cells and left the placed timing as
it was, because the slot compares are computed ahead of the N stage and only their one-hot
results enter it.

.. list-table::
   :header-rows: 1

   * - ``PATCH_SLOTS``
     - Cells after synthesis
     - Standard-cell area with scan flops
     - Placed setup slack at 1,111.1 ps
     - at 1,066.7 ps
     - SLVT share
   * - 32
     - 19,529
     - 3,195 um\ :sup:`2`
     - +76.4 ps
     - +32.0 ps
     - 5.1%
   * - 48
     - 23,048
     - 3,651 um\ :sup:`2`
     - +65.0 ps
     - +42.8 ps
     - 5.9%

Slack is from ``flow/scripts/report_timing.tcl`` on the global placement with ideal clocks,
5% derates and 30 ps of setup uncertainty. The worst paths at 32 slots end at the fetch address
register (return stack to fetch address, 980 ps of arrival). At 48 they also end at the steering
output registers and the credit counter.

By unit at 32 slots: next address 8,651, entry 3,503, steering 3,498, store 2,090, decode
queue 1,489, registers 1,273. The plan's 50,000 cells assumed a far larger next-address and
steering logic than the design needs. We add no logic to reach a size, so the block stays at
about 23,000 cells before clock tree and repair, and the outline is set by the ten macros
(25,456 um\ :sup:`2` of the 28,700 um\ :sup:`2` placed at 48%).

``PATCH_SLOTS`` is 48 from here on.
