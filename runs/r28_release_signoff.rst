Run 28: release 1.4, make signoff from a clean checkout
=======================================================

``make -j 2 signoff`` ran from a clean clone of commit ``2a37f9e`` with ``build/`` linked to an empty folder, from
00:08:52 to 01:53:35 on 2026-12-23 (1 h 45 min; trial T3 and a CI dry run ran beside it for its first 20 min),
and exited 0. Against run 23's commit: routing with held trunks after a session's first routing runs in a
session of its own (run 25), the top's ECO stage extracts in a session of its own and routes again any net whose
extraction is split (runs 26 and 27), and ``signoff/pending`` is empty.

Results
-------

::

   SIGNOFF PASS salmon_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS salmon_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   200 trunk nets, 0 violations                      (partition)
   221 trunk nets, 0 violations                      (top)
   ANTENNA PASS .../salmon_top/11_final.gds: 31 rules, no marker
   FLAT slow setup 0.145 hold 0.140, into partitions setup 0.809 hold 0.496, out of partitions setup 0.983 hold 0.620
   FLAT fast setup 2.522 hold 0.062, into partitions setup 3.324 hold 0.205, out of partitions setup 3.362 hold 0.103
   SCAN PASS  partition 701, 701, 701, 698; top 2804, 2804, 2804, 2792, 660, 660, 658, 91
   X CHECK PASS; KEEPOUT PASS (database and GDS); GRID PASS
   bad cases: trunk, scan shift (1 of 4 chains), strict antenna plate (12 markers), flat timing, flat timing apart:
   each fails as it must

The top's ECO stage, as in trial T3::

   closing round 0: 0 pins over a limit, 0 clock pins over 160 ps, hold 0.005 ns, 1 nets with a split extraction
   net11115: extraction split, routed again
   closing round 1: 0 pins over a limit, 0 clock pins over 160 ps, hold 0.063 ns, 1 nets with a split extraction
   net11115: extraction split, routed again
   closing round 2: 0 pins over a limit, 0 clock pins over 160 ps, hold 0.063 ns, 0 nets with a split extraction

Release runs
------------

``signoff run signoff/NAME.toml --release`` on run 28's build, each with its own ``--out``, from the working
tree at ``dcc44d9`` (``2a37f9e`` with run records added and one paragraph of the specification edited, so the
lock could be compared)::

   SIGNOFF PASS salmon_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS salmon_top: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure (``--release`` runs)
     - ``salmon_part``
     - ``salmon_top``
   * - setup slack, slow corner
     - +0.954 ns
     - +0.145 ns
   * - hold slack, fast corner
     - +0.078 ns
     - +0.062 ns
   * - worst clock-pin slew, typical corner
     -
     - 56.3 ps
   * - clock skew (top)
     -
     - 0.327 ns
   * - static IR drop
     - 0.107%
     - 0.148%
   * - power
     - 33.06 mW
     - 151.50 mW (132.59 mW of it in macros: the partitions and the top's SRAMs)
   * - DRC and router violations
     - 0
     - 0
   * - placed cells (sign-off's count)
     - 26,955
     - 17,020

``runs/signoff.csv`` is the ``--record`` output of run 28; the routed pictures ``salmon_part_route.png`` and
``salmon_top_route.png`` were made from run 28's databases with ``scripts/picture.sh``.
