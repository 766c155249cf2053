Run cts-3: clock gates split by location
========================================

Made with ``make cts CTS_BUILD=build/cts-b NUM_CORES=4`` on the placed
database of place-3, with the tree script of commit eef3167.
The clock report uses placement parasitics with clock wires as M5.

The causes named in cts-1 were measured first. A hand-built trunk from the
``clk`` port to the middle of the die took 118 to 166 ps to the root in
every form tried (two to six stages of INVx4 to INVx13, CKINVDCx20 and BUFx8
to BUFx24, the BUFx24 stages at about 34 ps each), against 112 ps for the
unbuffered port wire of cts-2, so the trunk budget of 90 ps is out of reach
from the southwest corner with this wire model. With the hand trunk and
``-clk_nets``, inverter trunks stop the builder (CTS-0056), and the ungated
registers landed at 307 to 321 ps while the gated groups came at 360 to
434 ps, behind BUFx8 leaves that take 84 to 92 ps to drive four gates over
long wires.

The fix that worked is in the gates. The three lane gates (3,631 registers
each) and the head gate (1,966) clock registers spread over the whole die.
The tree script now splits every gate of more than 200 registers into clones
on the same CLK, ENA and SE nets, one for each group of about 48 nearby
registers, placed at the group's centre: 265 clones beside the 66 gates.
The enables that now fan out to the clones are buffered by ``repair_design``
ahead of the tree, and the builder clusters gates by up to eight within
30 um. Without that buffering (the same tree in ``build/cts-a``) setup
repair stopped at -168.9 ps on the clones' enable pins.

.. code-block:: text

   Clock gate clones: 265
   setup WNS -0.5 ps, TNS -0.5 ps (slow)
   hold WNS 9.9 ps, TNS 0.0 ps (fast)
   registers                   20868    354.4    387.0    415.3
   insertion delay    415.3 ps (limit 350.0)
   skew                60.9 ps (limit 80.0)

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-2
     - cts-3
   * - insertion, registers min / mean / max (ps)
     - 384.6 / 436.9 / 517.1
     - 354.4 / 387.0 / 415.3
   * - skew (ps)
     - 132.5
     - 60.9
   * - macro clock pins against their read registers (ps)
     - -42.3 to +8.0
     - -9.3 to +5.1
   * - setup WNS / TNS at SS after repair (ps)
     - -1.8 / -2.8
     - -0.5 / -0.5
   * - hold WNS at FF (ps)
     - +9.7
     - +9.9
   * - hold buffers
     - 5,091
     - 3,413

Skew and the macro offsets now meet their limits. Insertion still misses
350 ps by 65 ps: a gated register pays the trunk (about 125 ps), four tree
levels to its gate (about 110), the gate (about 37) and the local tree (60
to 70). Smaller clones (32 registers) gave 464 ps and larger ones (120)
465 ps. What is left is a better distribution above the gates, a hand-built
tree to the clone locations or clock wires on M6 and M7, neither of which
was tried. Nothing here is routed or extracted.
