Releases
========

Release 1.2
-----------

Commit 619d883, signed off by the release run of that commit
(``runs/2026-12-23-release-1.2.rst``). The documents and records of the commits after it do not
change anything that the build reads.

It is release 1.1 with the test command's equivalence step mended: synthesis also writes the
design as it read it, with the netlist's flops under their names, and the stages of its run,
and the step proves the placed netlist register by register against the first and, in mode
replace, against the RTL with the stages as hints (``runs/2026-12-23-equivalence.rst``). The
netlist, the layouts and the views are those of release 1.1, byte for byte but for the GDS
files, whose geometry is the same. It contains the same items as release 1.1, and ships with
the same open items, but for the inconclusive equivalence step, which is now an item of what
the step does not prove: registers pair by name only against the design as synthesis read it,
and against the RTL the registers are free.

Release 1.1
-----------

Commit fd95a2c, signed off by the release run of that commit
(``runs/2026-12-23-release-1.1.rst``). The documents and records of the commits after it do not
change anything that the build reads.

It mends a design fault of release 1.0, in which the AXI4-Lite port took transfers while the
core logic was in reset: a core reset now closes the port before the core logic takes it
(``useq_reset_order``). The abstract LEF of both view sets leaves the 1,594 reserved M7 tracks
open, and the functional SDC times the reset pins' assertion through the synchronizers' clears
(``runs/2026-12-23-core-reset-order.rst``). The RTL change gave a new netlist (23,382 cells), so
the base was laid out again from the same scripts and the ECO round ran on it. It contains the
same items as release 1.0, now from the layouts of 1fd6b35:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Where ``make signoff`` writes it
   * - Base database, 900 MHz
     - ``build/useq/6_final.{odb,def,v,gds}``, signed off by ``signoff/useq.toml``
   * - Base views
     - ``build/useq/views``: GDS, LEF, Liberty and SPEF for the slow, typical and fast corners,
       netlist, functional and shift SDC at 1,111.1 ps
   * - ECO database, 937.5 MHz
     - ``build/eco/useq_eco.{odb,def,v,gds}``, one round touching no instance, signed off by
       ``signoff/useq_eco.toml``
   * - ECO views
     - ``build/eco/views``: the same set, with the functional SDC at 1,066.7 ps
   * - Sign-off configurations
     - ``signoff/useq.toml`` and ``signoff/useq_eco.toml`` with the locked limits
       ``signoff/useq.limits.toml``, and ``signoff/pending``, which is empty

The release ships with the open items listed in the README: the test command's equivalence of
the placed netlist with the RTL ends inconclusive (sign-off's equivalence checks pass; mended in
release 1.2),
global-route overflow of 218 tracks
after the repairs, an SLVT share of 15.6% that no target asks for, 15 paths from ``axi_rst_n``
listed as ``other`` crossings, hold of 13.1 ps at FF with a gap between the two extractions, the
spread between placer draws, the layout flow's reset bound at the base period, the flush register
33.0 um from its pin, a reset-pin glitch argued rather than simulated, a drop flag that cannot
act, one counted surviving mutant, no stated margin for a reset that asserts just before an edge,
and SRAM figures that are estimates from typical-only views.

Release 1.0
-----------

Commit 84d29fc, signed off by the release run of that commit
(``runs/2026-12-23-release-1.0.rst``). The documents and records of the commits after it do not
change anything that the build reads.

It contains:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Where ``make signoff`` writes it
   * - Base database, 900 MHz
     - ``build/useq/6_final.{odb,def,v,gds}``, signed off by ``signoff/useq.toml``
   * - Base views
     - ``build/useq/views``: GDS, LEF, Liberty and SPEF for the slow, typical and fast corners,
       netlist, functional and shift SDC at 1,111.1 ps
   * - ECO database, 937.5 MHz
     - ``build/eco/useq_eco.{odb,def,v,gds}``, one round touching no instance, signed off by
       ``signoff/useq_eco.toml``
   * - ECO views
     - ``build/eco/views``: the same set, with the functional SDC at 1,066.7 ps
   * - Sign-off configurations
     - ``signoff/useq.toml`` and ``signoff/useq_eco.toml`` with the locked limits
       ``signoff/useq.limits.toml``, and ``signoff/pending``, which is empty

Databases and views are built from the committed files and are not committed themselves. The
release ships with the open items listed in the README: global-route overflow of 134 tracks
after the repairs, an SLVT share of 15.5% that no target asks for, 294 reset-pin crossings listed
as ``other``, hold of 14.0 ps at FF with a gap between the two extractions, the spread between
placer draws, the layout flow's reset bound at the base period, the flush register 33.1 um from
its pin, a reset-pin glitch argued rather than simulated, a drop flag that cannot act, one
counted surviving mutant, and SRAM figures that are estimates from typical-only views.
