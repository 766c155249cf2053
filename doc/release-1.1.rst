Brehat-CFU release 1.1
======================

Release 1.1 hands the ``brehat_cfu`` hard block to chip integration: the
routed block of run layout-12, its views, and the repository that rebuilds
them. The RTL is that of release 1.0 (commit 3301af2, ``LANES`` = 3). The
flow differs from release 1.0's in four places, all described in the
implementation plan:

* ``scan_en`` is a balanced tree built at placement, not a buffer chain;
* the clock gates' SE pins below the large side leaves of that tree get
  subtrees of their own in the tree stage, so every SE pin switches within
  1 ns of the port (752.2 ps at SS, against 1,311.9 ps in run layout-11);
* the tree stage orders the scan chains by clock branch, which cut the hold
  endpoints at global route from 3,780 to 1,178;
* the detailed router runs in single steps and peaks at about 31 GB, so the
  build machine needs no swap file.

What was built
--------------

The release is built from commit 4307942. Its layout stages have the
inputs of commit cf8beca, and were built as ``runs/layout-12.rst`` records:
placement in a fresh checkout at cf8beca with an empty build folder (its
database has the digest of run layout-11's, f80fc6f240c68f67), the tree
stage and global route in a second checkout at cf8beca, and the detailed
route, ECO, final database and views in the main checkout at 0d9439a, which
took over the earlier stages by their stamps (``scripts/stage.sh``). Each
stage keeps a digest of the content of its inputs and its command, and in
the main checkout, whose flow files equal the release commit's,
``scripts/stage_status.sh`` finds all 7 stages kept on that build (the
command holds the checkout's path, so another checkout would run them
again).

Release 1.1 was not rebuilt from an empty build folder in a single run, as
release 1.0 was in run release-1. Such a run takes about six hours on the
build machine and was not made.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Commit
     - Verdict
   * - layout-12
     - ``make signoff SIGNOFF_ARGS=--record`` on layout-12's build, every
       stage kept from its stamp
     - dc5c5cf
     - ``SIGNOFF PASS brehat_cfu: 28 passed`` (``lock`` among them), and
       every project script of ``scripts/signoff.sh`` passed
   * - layout-12-release
     - ``signoff run signoff/brehat_cfu.toml --release --out
       build/signoff-release -j 8`` on the same build, in a fresh clone
     - 4307942
     - ``SIGNOFF PASS brehat_cfu: 29 passed`` with the release bars
       (``lock``, and ``record`` against ``runs/signoff.csv``, among them),
       the same figures as layout-12's run

The excerpts are ``runs/layout-12-signoff.txt`` and
``runs/layout-12-release.txt``. The figures against each target are in the
README, and the integration notes give the clock latency, the port timing
and the power that the chip team needs.

Views
-----

``make views`` wrote these from layout-12's final database, each timing
model in a session with its corner alone, and ``scripts/check_views.py``
read each back (``VIEWS PASS: 14 ports, 441 bits``). The digests are the
first 16 hex digits of SHA-256. The LEF is the same as release 1.0's, so
pins, size and obstructions have not moved.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - SHA-256
   * - ``brehat_cfu.gds``
     - layout, the macros as their LEF abstracts
     - d8b3c8998ce69e18
   * - ``brehat_cfu.lef``
     - abstract: signal pins on their edges, supply pins on M9, obstructions
       on M1 to M7
     - d226e3e028691f53
   * - ``brehat_cfu_ss.lib``
     - timing model at SS, written with the SS corner alone
     - bfac1054cbbba2f6
   * - ``brehat_cfu_ff.lib``
     - timing model at FF, written with the FF corner alone
     - d6fd999153c9531d
   * - ``brehat_cfu.v``
     - final netlist
     - 343c34a652e643a4
   * - ``brehat_cfu.spef``
     - extracted parasitics
     - db82f5789de524d8
   * - ``brehat_cfu.func.sdc``
     - constraints of the functional mode as timed
     - 914d8124a13da506
   * - ``brehat_cfu.shift.sdc``
     - constraints of the scan shift mode as timed
     - f3db6c3b30ed8b3c

Rebuilding release 1.1
----------------------

In a fresh clone with an empty build folder (``build`` may be a link to an
empty cache folder):

.. code-block:: text

   git clone REPOSITORY brehat-1.1 && cd brehat-1.1
   git checkout 4307942
   make signoff
   signoff run signoff/brehat_cfu.toml --release --out build/signoff-release

A fresh ``make placed`` at cf8beca gave the placement digest above. The
later stages have not been rebuilt from an empty folder, so whether they
give the same digests is not known.

Open items
----------

* Cell count. The block has 155,852 cells by sign-off's count against the
  requirements' estimate of about 52,000. Sign-off's size check passes
  against the planned size corrected at the first synthesis (320,000 at
  most). The row stays in ``signoff/pending``.
* The run-out case of the testbench (873 cycles for a pair sent right
  after an earlier pair's factor) runs on the RTL in ``make unit-tests``
  only. Sign-off's bench and gate-level runs leave it out, as it is about
  seven times as long as the workload.
* The ECO's rerouting round stops in detailed routing on DRT-1231 and is
  not used. The Vt round of the ECO sufficed.
* The views hold no shift-mode timing model, no typical corner and no scan
  chain order. The macros' power and leakage, and so the IR drop, rest on
  their typical-only views and are estimates.
* The kit has no antenna rules and no LVS deck, so sign-off checks no
  antenna ratio and traces connectivity rather than comparing devices.
* Setup at SS has 7.1 ps of margin and the egress outputs 10.6 ps, against
  11.3 ps and 19.6 ps in release 1.0. Hold at FF has 13.8 ps (4.6 ps in
  release 1.0).
