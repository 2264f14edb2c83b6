CI time
=======

CI ran the whole placement before, with the three placed checks one after another and the early sign-off run on the
legal database. The placement alone took about 20 min in run 16. CI now stops after global placement
(``3_3_place_gp``) and holds that database to the placed checks and to ``signoff run --early``. The function checks
need none of the flow, so ``make ci`` runs them beside it, and the early run goes beside the placed checks.

Steps
-----

Each step of ``make ci`` was timed on its own in run 21, in a scratch checkout of 4db9bfd with this change, on a
machine shared with other runs and at most three threads. CI gives ``THREADS=8``, so we expect its times to be shorter.
The full ``.ci/run`` was not run.

.. list-table::
   :header-rows: 1

   * - step
     - threads
     - time
     - result
   * - function checks (lock, design, bench, coverage, mutants)
     - 2
     - 22 min 33 s
     - open: mutants 24 of 30, as pending
   * - synthesis
     - 1
     - 8 min 14 s
     - pass
   * - floorplan
     - 3
     - 2 min 2 s
     - pass
   * - macros and taps
     - 3
     - 40 s
     - pass
   * - power grid and bumps
     - 3
     - 33 s
     - pass
   * - global placement
     - 3
     - 8 min 33 s
     - pass
   * - floorplan report
     - 3
     - under 1 min
     - written
   * - placed checks (func, shift, capture)
     - 1 each
     - 87 s, 69 s, 74 s
     - fail, see below
   * - ``scripts/check_floorplan.py``
     - 1
     - under 1 s
     - fail, see below
   * - ``signoff run --early``
     - 2
     - 17 min 55 s
     - pass (``SIGNOFF PARTIAL``)

The mutants take 1,350 s of the function checks, coverage 212 s and the bench 143 s. Synthesis ran beside the
function checks, and 7 min 4 s of it was Yosys (run 16 took 3 min 47 s for the whole step). Global placement was
8 min 2 s of the placer.

The path through the flow is synthesis, floorplan, macros, grid, global placement and then the longer of the placed
checks and the early run. At the figures above that is 20 min 2 s to the end of global placement and 37 min 57 s with
the early run, while the function checks end after 22 min 33 s beside it. The early run's per-mode audits took
4 min 44 s (func), 9 min 54 s (shift) and 2 min 19 s (capture), one after another at two threads, after about
3 min 30 s of export and STA. At eight threads the audits can run side by side, so we expect about 14 min there,
which was not measured. Its result lines::

    PASS  exceptions   3 of 3 items passed, 1069 s
    PASS  constrained  26 of 26 items passed, 1071 s
    PASS  sdc          34 of 34 items passed, 1072 s
    figures: timed_endpoints=1.4193e+05 exceptions=16 excepted_endpoints=1463 max_delays_ns=9.829

With the chains not yet stitched, the early run does not judge whether the exceptions match a path, nor the scan
outputs' delays.

Open
----

Both checks of the globally placed design failed on the database as the flow wrote it in run 21:

- The placer buffers the ports after the power grid step made its global connection, so its 1,363 port buffers
  had no supply (``FLW-0926``), and ``check_power_grid`` failed on VDD (``PSM-0069``) because the cells are not on
  the rails before legalization. The three checks passed (``FLW-0928``) on a copy of the database with
  ``global_connect`` run after the placer and with ``check_power_grid -floorplanning``.
- ``scripts/check_floorplan.py`` found 3 to 40 cells within 1 um of each data macro and of one tag macro, since the
  global placer does not keep to the halos. Only the legalizer does.
- The scan chains were stitched after global placement, so neither the placed checks nor the early run judged the
  chains or the scan groups in CI.

The flow now has a hook after global placement (``flow/global_place_post.tcl``) that makes the global connection and
stitches the chains, so the globally placed database carries both, and CI's grid check passes
``-floorplanning``. On that database ``scripts/check_floorplan.py`` judges the halo setting instead of the cells,
and says so in its output; the legal placement of ``make place`` is still held to the cells. These changes went through
the whole CI run below.

The early run on the synthesized netlist could start right after synthesis and run beside the floorplan and
placement, which would take the placement steps off the path. It was not timed.

Whole CI run
------------

``.ci/run`` ran once in a fresh clone of e66e02d with an empty ``HOME`` and ``THREADS=8``, on the 15-core machine
while the closure run placed the design at eight threads beside it. It passed::

    ci: 35 min 24 s, exit 0

.. list-table::
   :header-rows: 1

   * - step
     - ended after
     - result
   * - function checks (design 16 s, bench 66 s, coverage 88 s, mutants 424 s)
     - 7 min
     - open: mutants 25 of 30, as pending; lock not applicable in a clone without the locked limits
   * - synthesis, floorplan, macros, grid, global placement (Yosys 6 min 36 s, placer 8 min 49 s)
     - 21 min
     - pass
   * - placed checks (func, shift, capture) and ``scripts/check_floorplan.py``
     - 23 min
     - pass (``FLW-0928`` in each mode, 0 floorplan failures)
   * - ``signoff run --early`` on the globally placed database
     - 35 min
     - pass (``SIGNOFF PARTIAL``): placement 22 s, exceptions, constrained and sdc 857 s

The path is the flow to global placement (21 min) and then the early run (14 min). The early run's three mode audits
are sign-off's own work, and they are most of the 15 min over the 20 min aimed at. Starting the early run on the
synthesized netlist beside the placement would take the placement off the path, but it would then judge no chains,
taps or pins, so CI keeps the placed database. CI's time stays open at 35 min.

a137872, run 52
---------------

``.ci/run`` ran once more in a fresh clone of a137872 with an empty ``HOME`` and ``THREADS=8``, from 17:46 UTC. Run
47's sign-off run shared the machine for its first 8 minutes and run 51's synthesis and floorplan for its last 8. It
passed::

    ci: 18 min 45 s, exit 0

.. list-table::
   :header-rows: 1

   * - step
     - ended after
     - result
   * - function checks (design 8 s, bench 32 s, coverage 40 s, mutants 293 s)
     - 5 min
     - open: mutants 25 of 30, as pending; lock not applicable in a clone without the locked limits
   * - synthesis, floorplan, macros, grid, global placement (grid 79 s with the via hook, placer 219 s)
     - 11 min
     - pass
   * - placed checks (func, shift, capture) and ``scripts/check_floorplan.py``
     - 12 min
     - pass (0 floorplan failures)
   * - ``signoff run --early`` on the globally placed database
     - 19 min
     - pass (``SIGNOFF PARTIAL``): placement 11 s, exceptions, constrained and sdc 472 s

Every step took about half its time at e66e02d, the flow and the CI steps alike, with the same work: the machine
was less loaded (at e66e02d a closure run was placing the design at eight threads beside CI for the whole run). So
the 20 minutes are met on this machine when it is not shared with a placement, and CI's time depends on what runs
beside it. The landing's own CI gives the figure on its machine.

02bd998, this session's first hour
----------------------------------

``.ci/run`` ran in a fresh clone of 02bd998 with an empty ``HOME`` and ``THREADS=8``, from 03:51 UTC, to time its
steps against the landing CI of 7c837b1 (24 min 51 s). Probes shared the machine: an OpenROAD session at up to four
threads for its first 12 minutes, and a detailed route at 12 threads from its 16th minute (run 80). It passed::

    ci: 33 min 49 s, exit 0

.. list-table::
   :header-rows: 1

   * - step
     - ended after
     - result
   * - function checks (bench 61 s, coverage 76 s, mutants 410 s)
     - 7 min
     - open: mutants 25 of 30, as pending; lock not applicable in a clone without the locked limits
   * - synthesis (5 min 30 s), floorplan to grid (5 min 26 s), global placement (6 min 31 s, placer 180 s)
     - 18 min
     - pass
   * - placed checks (func, shift, capture) and ``scripts/check_floorplan.py``
     - 20 min
     - pass
   * - ``signoff run --early`` on the globally placed database
     - 34 min
     - pass (``SIGNOFF PARTIAL``): placement 25 s, exceptions, constrained and sdc 943 s

The flow reached global placement in 18 min with only the first probe beside it, and the early run, with the route
beside it, took twice its 472 s of run 52. A clean figure was not taken this session, so CI's time stays as the
landing CI gives it.

bb3f0c9, beside run 84
----------------------

``make ci THREADS=6`` in a clone of bb3f0c9 (the mended RTL, test_se timed in capture, the scan group check), from
19:15 to 19:55 UTC with run 84's synthesis and placement beside it at eight threads. It passed in 39 min 37 s.

.. list-table::
   :header-rows: 1

   * - step
     - ended after
     - result
   * - function checks (bench 64 s, coverage 82 s, mutants 515 s)
     - 9 min
     - open: mutants 25 of 30, as pending
   * - synthesis, floorplan to grid, global placement
     - 21 min
     - pass
   * - placed checks (func, shift, capture) and ``scripts/check_floorplan.py``
     - 23 min
     - pass; scan groups -4.62% to +3.66% of a quarter of 22,901 flops
   * - ``signoff run --early`` on the globally placed database
     - 40 min
     - pass (``SIGNOFF PARTIAL``): placement 30 s, exceptions, constrained and sdc 1,116 s

The early run is the longest step, and with the layout run beside it took more than twice its time alone. This is
not a clean figure, so CI's time stays as the landing CI gives it.

3b3db42, landing CI
-------------------

The landing CI of 3b3db42 passed in 2,691 s (44 min 51 s) on the landing's own machine. Its step times were not
given, so the cause of the gap to the 20 minutes aimed at is not read from it. In the CI of bb3f0c9 on this machine
(above), the early sign-off run's exceptions, constrained and sdc checks took 1,116 s and the mutants 515 s, the
longest steps.
