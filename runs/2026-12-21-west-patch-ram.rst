Odd line's patch RAM at the west end (trial, not adopted)
==========================================================

Runs: trials of the flow from synthesis to global route, on commit ef22faf
with ``runs/trials/west-patch-ram.diff`` applied (``git apply``, then ``make global-route
PNR_THREADS=6``), at placement densities of 0.65, 0.57 and 0.50 at 6 threads, and at 0.65 again
at 8 threads, which gave the same figures. None went on to detailed routing, and nothing was
signed off. The signed-off layout is unchanged.

Cause
-----

Each line multiplexer is a chain of two gates per bit, one taking a pair of banks and a patch
RAM and one taking the other pair, and the line register stands beside the last gate. With both
patch RAMs at the east end, the even line takes banks 0 and 2 from the fourth column, banks 4
and 6 from the first and patch RAM 0 from the east end, so its read data span the whole row,
and both line registers end up in the middle of the band (``runs/2026-12-21-placement-density.rst``).

The trial places patch RAM 1 at the northwest corner, mirrored (MY) so that its pins face east,
and orders the bank columns by line from west to east: banks 1 and 3, 5 and 7 (odd line), then
4 and 6, 0 and 2 (even line), with patch RAM 0 at the east end as before. The first channel,
between patch RAM 1 and banks 1 and 3, takes the 12 um that the four other channels leave, so
it is 30 um wide. Decode pins stay below patch RAM 1 (5% to 72% of the west edge). The macro
script pairs the banks by the parity of their index, since line L is in bank L[2:0], and finds
the patch RAM that shares a gate with bank 1.

Results
-------

.. list-table::
   :header-rows: 1

   * - At global route
     - Signed-off base (8 threads)
     - West patch RAM, 0.65
     - West patch RAM, 0.57
     - West patch RAM, 0.50
   * - Overflow, first route, tracks (gcell edges)
     - 1,130 (1,066)
     - 305 (286)
     - 242 (233)
     - 841 (791)
   * - Overflow after the repairs, tracks
     - 784
     - 295
     - 231
     - 658
   * - Of that, over the macros
     - 176
     - 14
     - 17
     - 50
   * - Wire length
     - 770.7 mm
     - 709.8 mm
     - 702.9 mm
     - 753.3 mm
   * - Worst setup slack at 1,066.7 ps (functional paths alone)
     - +23.2 ps (+23.4 ps)
     - +17.3 ps (+17.3 ps)
     - +22.4 ps (+22.4 ps)
     - +31.1 ps (+48.4 ps)

With each line's sources together, almost no overflow is left over the macros, and the wires
are 8% to 9% shorter at about the same slack. What remains lies in the band beside the line
multiplexers, where the logic stands at 40% to 75% density. None of the three reaches zero,
and the figure moves by a factor of almost three between densities of 0.57 and 0.50, so the
placement's own scatter is as large as the effect of density.

Outcome
-------

Not adopted. The plan's floorplan puts both patch RAMs at the east end, and moving one changes
it, which calls for a review of the change and a whole new sign-off. Since the trial still
leaves overflow, the open item would stay open. It is the best lever found for the overflow and
for wire length, and a candidate for the next revision of the floorplan.

The floorplan was later adopted after a review of the change, with the port registers moved
beside their pins, and signed off (``runs/2026-12-21-floorplan-revision.rst``).
