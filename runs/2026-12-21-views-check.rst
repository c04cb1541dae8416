Timing views: each corner at its own corner
===========================================

Runs: ``scripts/check_views.py`` on the three Liberty views of the signed-off build (flow inputs
of commit 0904837, written by ``make views``, each corner in a session of its own), and on three
bad inputs. No flow stage was rerun and nothing was signed off.

Why
---

A block's timing view written in a session with several corners loaded can carry the slow
corner's delays into the fast view. One level up, the block's outputs would then reach their
loads later at the fast corner than they really do, and hold misses there would not show. The
flow writes each corner's view in a session of its own, but nothing checked the result.

The check
---------

It reads each view on its own, matches every delay arc (clock to output, clock tree path,
combinational) by pin, related pin, timing type and order, interpolates each table at the slow
table's index points that lie within all three tables' ranges (the corners' tables have indices
of their own), and fails unless every delay is larger at the slow corner than at the typical one,
and larger there than at the fast one. It also fails when a file is missing or unreadable, when
the views do not hold the same arcs, or when a table has no index. ``make views-check`` runs it,
and ``make project-checks`` (part of ``make signoff``) includes it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - The signed-off views
     - PASS: 1,756 delay tables, 37,844 points; clock to output at the least transition and load
       at most 554.6 ps slow, 410.0 ps typical, 326.2 ps fast
   * - The slow view given as the fast one
     - FAIL: 37,844 points out of order
   * - A fast view file that is missing
     - FAIL: the file cannot be read
   * - A fast view written in one session with the slow and fast corners loaded, the timing model
       written for the fast corner by name
     - PASS: 37,828 points in order

In the last case the installed layout tool wrote the fast corner's own delays. Asked for a timing
model with two corners loaded and none named, it stops with an error instead. The mixing of
corners that the check guards against was therefore not seen with this tool; the check stays as a
guard on the hand-off views.

Not checked
-----------

- The setup and hold constraint arcs of the input pins are not compared across corners, since
  their order between corners is not fixed.
- The SPEF files are not compared: ASAP7 has one set of extraction rules, so the three are the
  same extraction.
