Closure after freeze: outline goal, reset constraints, sign-off again
=====================================================================

Runs: a flow build and a whole ``make signoff SIGNOFF_FLAGS=--record`` of 772f89e (the reset
bound following the period everywhere, not adopted), a sign-off of the ``constrained`` and
``exceptions`` checks with the shift SDC's reset case analysis taken out, a flow build of the
adopted constraints compared with the signed-off layouts, ``make signoff SIGNOFF_FLAGS=--record``
of 8bcbeaf, and the release run of 84d29fc. All at the flow's 8 threads and 7 threads for each
sign-off run.

Outline goal
------------

The locked limits now hold a goal on ``die_area_um2`` of 61,600 to 64,100 um\ :sup:`2`. Both
configurations include the limits file. The die is 62,855 um\ :sup:`2`, and the ``goals`` check
passed in both (base 5 of 5 items, ECO 6 of 6).

Reset bound
-----------

The functional SDC bounded every path from ``core_rst_n`` and ``axi_rst_n`` by a literal
1,111.1 ps, which at the ECO's 1,066.7 ps is 44 ps longer than a core cycle. The bound keeps the
cycle in which a reset asserts. ``core_rst_n`` gates ``dec_ready`` after its register, and the
bound, less the decode output budget, brings ``dec_ready`` low before the next edge. Through the
synchronizers' asynchronous clears the same bound reaches the synchronous reset inputs of every
register, so no register takes the reset a cycle after the others.

We first wrote the bound as ``$core_period``. The layout flow reads the functional SDC at its
repair period of 1,066.7 ps, and the trial build drew another layout. The netlist and floorplan
stayed byte for byte the same, but global placement already differed (96 more components in
``3_3_place_gp``), although the reset paths kept over 270 ps against the tighter bound at
placement:

::

   max_delay/setup group path delay
   u_steer.alloc_valid_q[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1029.52  751.30  278.22 (MET)
   dec_ready (output)                    640.02  358.66  281.36 (MET)

So the change moved no path that the bound protects. The timing-driven placer weighs every
path's slack, and a different weight anywhere gives another draw. That draw signed off, but read
worse than the signed-off layouts on most secondary figures:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Bound at the period in the flow too (772f89e)
     - Adopted, layouts of 126f48c
   * - Setup at SS, base and ECO
     - +149.2 ps, +104.8 ps
     - +132.7 ps, +88.3 ps
   * - Hold at FF
     - +13.9 ps
     - +14.0 ps
   * - Core clock skew
     - 53.9 ps
     - 35.7 ps
   * - Port registers from the mean arrival at SS (sign-off's set)
     - 30.2 ps (``u_decq.g_entry[3].packet_q[32]``)
     - 14.8 ps
   * - SLVT share
     - 18.95%
     - 15.46%
   * - Congested gcells after the global route's repairs
     - 280
     - 126
   * - Wire, power on the workload
     - 655.5 mm, 86.7 mW
     - 649.8 mm, 86.6 mW
   * - Verdict
     - base PASS (29 checks), ECO PASS (30), record not compared
     - PASS

With the port registers past the plan's 30 ps on sign-off's reading, and the skew, the SLVT
share and the overflow all higher, this draw was not adopted. Sign-off bounds the reset pins by the period of each grade, and the flow's
generated constraints set ``reset_bound`` to the base period, as when the base was signed off.
The flow build of these constraints gave the synthesized netlist and every stage's DEF through
the final DEF and netlist byte for byte as before (``cmp``). The ECO's sign-off now reads the
bound at 1,066.7 ps (``max_delays_ns`` 1.0667), and the ECO's functional view carries it.

Shift mode
----------

Both SDC files spoke of the resets gating the AXI ready outputs after their registers, which
the readies have not done since review case S3. The shift SDC holds both reset pins at 1. With
that line taken out, sign-off's ``constrained`` check failed on the signed-off layouts:

::

   FAIL  constrained  18 of 19 items passed, 310 s
           fail input_delay/shift: 2 inputs have no set_input_delay: axi_rst_n, core_rst_n

The line stays. It states the shift protocol, in which the tester holds both resets inactive,
and keeps the two pins, which have no budget in shift mode, out of its timing. The comments now
say so. Sign-off of the adopted constraints finds no unconstrained endpoint and no constraint
that matches nothing (``constrained`` 19 of 19, ``exceptions`` 3 of 3, both configurations).

Sign-off again
--------------

``make signoff SIGNOFF_FLAGS=--record`` of 8bcbeaf rebuilt the layouts of 126f48c byte for byte
and passed in 23 minutes, on a build folder that already held the flow's stages:

::

   SIGNOFF PASS useq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS useq_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   PASS: project checks
   ECO equivalence passed
   vt_slvt_pct 15.46
   PASS views: 1756 delay tables, 39887 points, in the order slow > typical > fast

The last line is the ECO's own views check, new with its view set. It wrote the recorded figures
again, and only the ECO's ``max_delays_ns`` moved (1.1111 to 1.0667). Against the layouts of
126f48c as signed off before:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (release run of 05e953c)
     - After (8bcbeaf)
   * - Base setup at SS, hold at FF, shift hold at SS
     - +132.7, +14.0, +33.3 ps
     - +132.7, +14.0, +33.3 ps
   * - ECO setup at SS (1,066.7 ps)
     - +88.3 ps
     - +88.3 ps
   * - ECO reset bound
     - 1,111.1 ps
     - 1,066.7 ps (``dec_ready`` path +366.3 ps)
   * - Checks passed, base and ECO
     - 30 and 31, record compared
     - 29 and 30, record written (``goals`` with the outline, ECO ``faults`` 3 of 3 with
       the views fault)
   * - Wire, power, SLVT share
     - 649.8 mm, 86.6 and 87.9 mW, 15.5%
     - the same

The release run of 84d29fc, in a clean clone with an empty build folder and the release bars,
then passed with the lock and the recorded figures compared, and every figure above read the same
(``2026-12-23-release-1.0.rst``):

::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS useq: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS useq_eco: 31 passed; not applicable: antenna, rebuilt, levels
   PASS: project checks
   ECO equivalence passed

Not checked
-----------

The trial draw's hold gap between the two extractions was measured (``make hold-gap``: SRAM
inputs up to 12.2 ps, other ends under 30 ps up to 4.5 ps), but its clock tree was not looked
into, so why its skew rose is not known.
