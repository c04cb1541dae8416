Hold margins against sign-off, pin by pin
=========================================

Runs: ``make hold-gap`` on the signed-off base (layout of commit 055b3c9, whole sign-off run of
that layout), which reads every hold slack that sign-off timed in the functional mode at the
fast corner and times the same pins in the router on the flow's own extraction, with the
committed functional constraints at 1,111.1 ps. No layout was built.

Why
---

The flow repairs hold with 15 ps of margin, and the SRAM inputs with 10 ps more (``Budgets``
in ``doc/plan.rst``), because sign-off reads some hold slacks lower than the flow. Until now
the two figures rested on the worst path of each layout and on one SRAM input of one layout
(bank 4, 11.3 ps in the flow against 1.2 ps at sign-off).

Result
------

.. code-block:: text

   SRAM inputs: 2656 pins
     flow minus sign-off: least -9.1 ps, median 3.6 ps, 95th percentile 7.9 ps, most 11.3 ps
     least sign-off slack 40.2 ps at u_store.g_bank[4].u_bank.u_macro/wd_in[132] (flow 46.1 ps)
     no pin under 30 ps at sign-off
   other endpoints: 8981 pins
     flow minus sign-off: least -49.4 ps, median 1.3 ps, 95th percentile 5.1 ps, most 13.3 ps
     least sign-off slack 11.0 ps at u_decq.g_entry[0].address_q[2]$_DFF_P_/SI (flow 16.3 ps)
     2455 pins under 30 ps at sign-off, largest gap among them 5.5 ps at u_decq.g_entry[0].address_q[5]$_DFF_P_/SI

Of the 2,656 SRAM inputs, 28 read more than 10 ps lower at sign-off, by at most 11.3 ps, and
all 28 keep 82 ps or more there. Among the 26 SRAM inputs under 60 ps at sign-off the gap is at
most 8.7 ps. Among the 2,455 other endpoints under 30 ps it is at most 5.5 ps, so the flow's
15 ps margin leaves about 10 ps at sign-off, as planned. The 489 other endpoints whose gap
exceeds 5.5 ps either way all keep 38 ps or more at sign-off; the 48 beyond 10 ps (up to
13.3 ps one way and 49.4 ps the other), most of them allocation output registers, keep 73 ps
or more.

The measurement covers one layout. The 10 ps extra on the SRAM inputs covers every SRAM input
whose slack is within 80 ps of the limit on this layout, but not the largest gap seen
(11.3 ps), and a later layout can differ.

On the revised floorplan
------------------------

The same measurement on the base of commit 4c2622c, with patch RAM 1 at the northwest corner
and the port registers beside their pins, after its whole sign-off run:

.. code-block:: text

   SRAM inputs: 2656 pins
     flow minus sign-off: least -13.5 ps, median 1.8 ps, 95th percentile 6.9 ps, most 15.3 ps
     least sign-off slack 34.9 ps at u_store.g_bank[1].u_bank.u_macro/wd_in[62] (flow 38.1 ps)
     no pin under 30 ps at sign-off
   other endpoints: 8981 pins
     flow minus sign-off: least -34.5 ps, median 1.2 ps, 95th percentile 6.9 ps, most 15.2 ps
     least sign-off slack 11.6 ps at u_decq.g_entry[0].packet_q[68]$_DFF_P_/SI (flow 11.9 ps)
     2543 pins under 30 ps at sign-off, largest gap among them 5.8 ps at u_decq.g_entry[1].address_q[13]$_DFF_P_/SI

Of the SRAM inputs, 18 read more than 10 ps lower at sign-off, by at most 15.3 ps, and all 18
keep 106 ps or more there; among the 88 under 60 ps at sign-off the gap is at most 8.3 ps.
Among the other endpoints under 30 ps it is at most 5.8 ps; the 100 other endpoints whose gap
exceeds 10 ps either way keep 62 ps or more. The conclusion stands on both layouts: the flow's
margins leave about 10 ps at sign-off where slack is small, and the largest gaps fall on pins
with slack to spare.

On the layouts of commit 492c0c8
--------------------------------

``make hold-gap`` on the layouts of commit 492c0c8 (the build of the whole sign-off run of that
commit and of the base's sign-off at 4e9fda6, whose timing files it reads):

.. code-block:: text

   SRAM inputs: 2656 pins
     flow minus sign-off: least -15.2 ps, median 2.9 ps, 95th percentile 14.4 ps, most 21.2 ps
     least sign-off slack 27.0 ps at u_store.g_bank[1].u_bank.u_macro/wd_in[246] (flow 34.9 ps)
     6 pins under 30 ps at sign-off, largest gap among them 15.7 ps at u_store.g_patch[1].u_patch.u_macro/wd_in[28]
   other endpoints: 8981 pins
     flow minus sign-off: least -37.7 ps, median 1.3 ps, 95th percentile 9.4 ps, most 24.0 ps
     least sign-off slack 11.4 ps at u_decq.g_entry[1].packet_q[79]$_DFF_P_/SI (flow 11.1 ps)
     2619 pins under 30 ps at sign-off, largest gap among them 4.3 ps at u_decq.g_entry[5].address_q[9]$_DFF_P_/SI

The SRAM gap has grown: 273 SRAM inputs read more than 10 ps lower at sign-off, 257 of them on
patch RAM 1 (every pin of it from 6.8 to 21.2 ps, median 14.5 ps), 15 on bank 1 and one on bank
5; the least sign-off slack among them is 28.0 ps, and among the 140 SRAM inputs under 60 ps
the gap reaches 18.0 ps. The flow's extra 10 ps on the SRAM inputs therefore does not cover
patch RAM 1 on this layout, though every SRAM input keeps 27.0 ps or more at sign-off. Among the
other endpoints under 30 ps the gap is at most 4.3 ps; the 376 other endpoints whose gap exceeds
10 ps either way keep 91.3 ps or more.

Where the gap comes from. The same pins timed in the router with sign-off's own parasitics of
the fast corner (its ``parasitics/FF.spef``) in place of the flow's extraction, by the same
script (``scripts/hold_by_pin.tcl``, run by hand):

.. code-block:: text

   SRAM inputs: flow minus sign-off: least -7.7 ps, median 0.8 ps, 95th percentile 1.0 ps, most 1.1 ps
   other endpoints: flow minus sign-off: least -38.8 ps, median -0.0 ps, 95th percentile 0.1 ps, most 0.3 ps

So the two timers agree on the SRAM inputs within 1.1 ps, and the gap there is the extraction.
The hold path into patch RAM 1's ``wd_in[28]`` shows where: the macro's clock branch runs from
its head buffer at the tree's root to its tail buffer in the northwest corner over one link of
3.17 kOhm and about 31 fF. The flow's extraction models the link as 66 pieces of about 50 Ohm,
sign-off's as two straight pieces of 1,376 and 1,623 Ohm with their capacitance at their ends,
which reads 51.0 ps of wire delay against 42.0 ps and brings the macro's clock 11.3 ps later
(slack 29.0 ps against 43.8 ps on that pin). The links to the other macros are shorter, and bank
1, the next farthest, shows the same effect at about 8 ps. The other endpoints' larger gaps on
sign-off's parasitics (the allocation output registers, read up to 38.8 ps lower by the flow)
all keep 119 ps or more at sign-off.

Unchecked: the project's clock check measures the SRAM clock leads on the flow's extraction, so
on sign-off's parasitics patch RAM 1 leads its registers by about 11 ps less than the 43.1 ps
that the check reads there; that figure was not measured.

On the layouts of commit b88e118
--------------------------------

After the SRAM clock heads moved to the tapped net's pin nearest each macro and the route
stage's hold round went to 15 ps (``runs/2026-12-22-placement-routability.rst``), ``make
hold-gap`` on the layouts of the whole sign-off run of commit b88e118:

.. code-block:: text

   SRAM inputs: 2656 pins
     flow minus sign-off: least -13.9 ps, median 4.5 ps, 95th percentile 10.2 ps, most 16.7 ps
     least sign-off slack 40.1 ps at u_store.g_patch[1].u_patch.u_macro/wd_in[234] (flow 45.1 ps)
     no pin under 30 ps at sign-off
   other endpoints: 8981 pins
     flow minus sign-off: least -37.2 ps, median 1.2 ps, 95th percentile 9.9 ps, most 20.7 ps
     least sign-off slack 13.9 ps at u_steer.alloc_uop[370]$_DFF_P_/SI (flow 17.3 ps)
     2834 pins under 30 ps at sign-off, largest gap among them 9.9 ps at u_decq.g_entry[1].packet_q[82]$_DFF_P_/D

Every SRAM input keeps 40.1 ps or more at sign-off. The gap among the other endpoints under
30 ps reached 9.9 ps, against 4.3 to 5.8 ps on the earlier layouts: the tree is longer
(339.9 ps of latency at sign-off, against 290.7), and on the slack check of the trial of this
layout the flow's timer on sign-off's parasitics read the worst end within 0.5 ps of sign-off,
so the extraction again makes the gap. The route stage's 15 ps margin leaves 13.9 ps.

Seen to fail
------------

A pin list with a pin that is not in the design stops the router's script
(``hold_by_pin: ... is not a pin of the design``, exit 1); a sign-off file without hold rows
stops the first step (``FAIL: hold_gap: ... has no hold slacks``); and a flow file that lacks
pins of the list stops the comparison (``FAIL: hold_gap: 2 pins have no flow slack``).
