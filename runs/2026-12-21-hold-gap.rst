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

Seen to fail
------------

A pin list with a pin that is not in the design stops the router's script
(``hold_by_pin: ... is not a pin of the design``, exit 1); a sign-off file without hold rows
stops the first step (``FAIL: hold_gap: ... has no hold slacks``); and a flow file that lacks
pins of the list stops the comparison (``FAIL: hold_gap: 2 pins have no flow slack``).
