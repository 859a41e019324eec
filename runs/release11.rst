make signoff for release 1.1 (run clean-1.1)
============================================

Run clean-1.1 is one ``make signoff THREADS=8`` in a new clone with an empty build
folder. It rebuilt release 1.0 at both levels from synthesis to GDS, signed both
off, ran our own reports on them, then built the ECO of release 1.1 on release
1.0's routed top, signed it off with ``signoff/mahogany_ffc_eco1.toml`` and ran the
same reports on the ECO's build.

The clone was made at commit ``1535b51``, before the two reset faults of the ECO
were mended. The release 1.0 steps do not read the patch, so the run went on while
the mend was written. The loop of ``make signoff`` was held (``SIGSTOP`` to its
shell) while the last release 1.0 step ran, the clone was fast-forwarded to
``13247e4``, and the loop was let go (``SIGCONT``). Every release 1.0 step had ended
before the move, and every ECO step started after it. The commits between differ in
``eco/``, ``flow/eco_patch.py``, ``flow/eco_routing.tcl``,
``signoff/mahogany_ffc_eco1.toml``, ``signoff/pending``, ``runs/`` and ``doc/``,
which no release 1.0 rule reads. No single run has gone from an empty build to the
end at one commit.

.. list-table:: Steps (UTC)
   :header-rows: 1

   * - step
     - start
     - end
     - result
   * - partition, synthesis to GDS
     - 14:12
     - 14:59
     -
   * - ``signoff-ffc_stripe``
     - 14:59
     - 15:15
     - SIGNOFF PASS ffc_stripe, 30 passed
   * - top, synthesis to GDS
     - 15:15
     - 15:32
     -
   * - ``signoff-mahogany_ffc``
     - 15:32
     - 15:44
     - SIGNOFF PASS mahogany_ffc, 32 passed
   * - eight own steps of release 1.0
     - 15:44
     - 15:53
     - all passed
   * - loop held, clone moved to ``13247e4``
     - 15:53
     - 16:46
     -
   * - ECO, ``make eco-final``
     - 16:46
     - 16:50
     -
   * - ``signoff-mahogany_ffc_eco1``
     - 16:50
     - 17:24
     - SIGNOFF PASS mahogany_ffc_eco1, 33 passed
   * - six own steps on the ECO's build
     - 17:24
     - 17:30
     - all passed

The loop ended with ``17 passed, 0 failed``. Without the hold, the run took 2 h 22 min
(14:12 to 15:53 and 16:46 to 17:30).

Release 1.0 reproduced
----------------------

Both levels gave the figures of release 1.0 (runs stripe-release and top-release):
setup +0.208 ns and hold +0.055 ns at the top, 2,289 cells at synthesis, 73,721 um2
and 280.7 mW. Release 1.0's ``11_round.odb``, the ECO's start, is identical byte for
byte to the one of the working build on which run eco1-resets was made, and the
ECO's synthesis and its list of new cells are identical too.

The ECO
-------

The ECO gave the counts of run eco1-resets (``runs/eco1.rst``): 153 cells added,
25 removed, 276 nets changed by the patch, 13 cells resized and 40 nets routed again
by the repair. Its ``final.v`` and ``final.def`` are identical byte for byte to that
run's, and the two ``final.gds`` differ only in the dates of their library and
structure headers. Sign-off gave the figures that eco1-resets recorded, and its
``record`` check passed 19 of 19::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mahogany_ffc_eco1: 33 passed; not applicable: rebuilt

Setup +0.219 ns, hold +0.055 ns, 2,362 cells at synthesis, 75,479 um2 of standard
cells and 280.80 mW with the partitions.

.. list-table:: Our own reports on both builds
   :header-rows: 1

   * - report
     - release 1.0
     - release 1.1
   * - flat timing, core clock setup at slow and hold at fast (ns)
     - +0.056 / +0.031
     - +0.056 / +0.031
   * - lane reset bound in flat timing (ns of slack, slow)
     - +2.905
     - +2.928
   * - core clock insertion and skew at slow (ns)
     - 3.565, 0.607
     - 3.584, 0.606
   * - Gray buses, worst spread and delay at slow (ns)
     - 8 pass, 0.089, 0.437
     - 8 pass, 0.089, 0.437
   * - partition utilization
     - 51.9%
     - 51.9% (the partition is release 1.0's)
   * - four-state simulation
     - pass
     - pass
   * - scan shift at the top
     - 14 chains, 17,176 flops, pass
     - 14 chains, 17,187 flops, pass (chain 12 at 368)

Hand-off and release
--------------------

After the run, ``make handoff TOP_BUILD=mahogany_ffc_eco1 HANDOFF=build/handoff-1.1``
in the same clone wrote release 1.1's views in 38 s and checked their pins::

   pin check of mahogany_ffc: 11 views, 264 ports, 0 differences

The hand-off Liberty at slow leaves the column-driver outputs +0.026 ns of setup
(+0.229 ns in the source timing), as release 1.0's did (+0.015 ns against
+0.231 ns), because it is built with revision 0.1.4 of the cell Liberty.

``signoff run signoff/mahogany_ffc_eco1.toml -j 6 --release --out DIR`` ran on the
working build of run eco1-resets, whose ECO files equal this run's as stated above,
from 16:47 to 17:28::

   SIGNOFF PASS mahogany_ffc_eco1: 33 passed; not applicable: rebuilt

Its ``report.json`` has ``release`` set and nothing in ``not_run``. The partition's
``--release`` run is release 1.0's (``runs/release.rst``), since the ECO leaves the
partition as it is.
