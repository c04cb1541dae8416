Equivalence of the placed netlist after the core reset order
============================================================

Question
--------

The test command's equivalence step (``make equiv``) ended without an answer on the netlists of
release 1.1: the checker could not pair the registers one to one, and left 610 without a
partner. It had passed on release 1.0. Which change caused it, and what proof stands instead?
``tools/README.rst`` (Equivalence) gives the checker's settings and messages.

Runs
----

Each row is ``make place`` and then ``make equiv`` at 4 threads, in a fresh clone of the commit
named, with an empty build folder, with the proof of release 1.1: the placed netlist against the
reference read from the RTL files, registers paired one to one by their behaviour, a flop allowed
to hold the complement of its partner.

.. list-table::
   :header-rows: 1

   * - Commit
     - What it adds
     - Result
   * - 84d29fc (release 1.0)
     -
     - equivalent, 4,584 registers paired
   * - 9d35895
     - the core reset order in the RTL (5740f4c) and interface text
     - no answer, registers without a partner
   * - c0e657a
     - the reset bound in the functional SDC
     - no answer, registers without a partner

The RTL change of 5740f4c is the first that fails. The synthesized netlist of the current RTL
fails the same proof the same way (598 registers without a partner), so layout plays no part;
with the stages of synthesis given as hints it still fails. Two trials on the current RTL,
synthesized and checked with the same proof, narrowed it:

.. list-table::
   :header-rows: 1

   * - RTL change in ``useq_reset_order`` (trial only)
     - Result
   * - ``reset_q <= close_link_q`` (the link no longer read)
     - no answer, 598 registers without a partner
   * - ``reset = reset_request`` (the core logic's reset straight from the synchronizer)
     - equivalent

So the proof fails once the core logic's reset comes from a register of the reset order rather
than from the synchronizer. The registers left without a partner are unreset data registers
(``u_decq.input_packet_q``, ``u_nxt.condition_q``, ``u_store.even_line_q``, ``odd_line_q``,
``word_value``, ``word_op``), which load ports or SRAM outputs. Why the checker's pairing by
behaviour then fails on them was not found. The reference names registers after its cells, so
pairing by behaviour is the only pairing that proof has. The trial RTL was never committed.

What changed (a9d92a0)
----------------------

Synthesis now also writes a words file (the design as read, at word level, with the netlist's
flops under their names) and the stages of its run, beside the netlist. With and without them
the netlist and the reports came out byte for byte the same, and the build's placed netlist did
not change. ``make equiv`` runs two proofs and passes only if both are proved:

- ``registers``: the placed netlist against the words file, registers paired one to one by name,
  each flop holding the same value as its partner: equal register by register.
- ``rtl``: the placed netlist against the reference read from the RTL files, registers free:
  every power-up state of the netlist acts as some power-up state of the RTL, from the first
  clock on. The stages of synthesis guide the search, and the checker takes nothing in them on
  trust.

.. list-table::
   :header-rows: 1

   * - Netlist
     - ``registers``
     - ``rtl``
   * - Placed, current build (8 threads)
     - equivalent, 4,584 paired, 4 s
     - equivalent, 6 s
   * - Routed base and routed ECO of the release run of release 1.1 (8 threads)
     - equivalent, 4,584 paired
     - equivalent
   * - One gate changed (``AND2x2`` to ``OR2x2`` behind ``dec_ready``)
     - not equivalent
     - not equivalent
   * - The buffer behind ``core_rst_n`` tied to 1, routed base
     - not equivalent
     - not equivalent
   * - A routed netlist from before the reset order
     - not equivalent
     - not equivalent
   * - Two register names swapped (the same circuit)
     - not equivalent
     - no answer within the budget

What the proof now says, and does not
-------------------------------------

The ``registers`` proof is the register-by-register claim of release 1.0, but against the design
as synthesis read it rather than against the reference read from the RTL files; both are the
same front end's reading of the same RTL. The ``rtl`` proof compares with the reference read
from the RTL files, but frees the registers, so it claims no one-to-one pairing. A netlist whose
registers were renamed after synthesis now fails ``make equiv`` even where it is the same
circuit. Sign-off's own ``equiv`` and ``rtl`` checks are unchanged.

The test command
----------------

``.ci/run`` on a fresh clone of a9d92a0 with an empty ``HOME``, 13:26:56 to 13:36:12 UTC::

   ci: signoff passed in 440 s
   ci: place passed in 38 s
   ci: flow_checks passed in 15 s
   ci: equiv passed in 10 s
   ci: signoff_early passed in 53 s
   ci: vt_share passed in 0 s
   ci: 6 passed, 0 failed
