Brehat-CFU specification
========================

Brehat-CFU keeps the lower-triangular Cholesky factors of 32 subbands of a
16-user Gram matrix and applies rank-one modifications to them. A revision of
one user's channel arrives as a pair: an update vector x, so that the Gram
matrix becomes A + x x^H, followed by a downdate vector y, so that it becomes
A - y y^H. The block applies both to the subband's factor L in place and then
sends the new factor to the weight engine. Ports, packets and registers are
in *Brehat-CFU interface*. This page covers the arithmetic, the units, the
memories and the schedule, and it is the reference for the bit-exact model
in ``model/``.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - ingress
     - ``cfu_ingress``
     - AXI4-Stream slave, header decode, vectors to the vector store,
       factor loads to the factor store, register access
   * - sequencer
     - ``cfu_sequencer``
     - slot frame, pair issue, column table, bank schedule, per-subband
       interlock, pair status
   * - column head
     - ``cfu_head``
     - phase and magnitude vectoring of each diagonal entry, 36 stages
   * - rotation lane (3)
     - ``cfu_lane``
     - phase, real and imaginary rotation units, one entry per cycle
   * - gain compensation
     - ``cfu_gain``
     - constant multiply, half-even rounding and saturation at write-back
   * - factor store
     - ``cfu_factor_store``
     - five ``fakeram_256x128`` banks, read registers, bank multiplexer,
       side port
   * - L staging and write buffer (3)
     - ``cfu_core_staging``, ``cfu_core_write_buffer``
     - factor words from the banks to the head and lane, results assembled
       into factor words
   * - vector store
     - ``cfu_vector_store``
     - two ``fakeregfile_128x64`` register files, even and odd words
   * - feedback lines (3)
     - ``cfu_feedback``
     - each lane's output v_i back to its own input and to the head
   * - egress
     - ``cfu_egress``
     - response queues, side port arbitration with factor loads, factor
       readout, 256-bit packing, skid buffer on the AXI4-Stream master
   * - registers
     - ``cfu_registers``
     - ID, VALID, counters, STICKY and SCRATCH

``LANES`` is 3. The core derives it from the frame of ``cfu_schedule_pkg``
(``FRAME_CYCLES / SLOT_CYCLES``). The count is set by the rate: a
modification has 120 lane entries, so three lanes give one modification every
42 cycles, while two would give at least 60 (*Brehat-CFU implementation
plan*, Size).

Number formats
--------------

An entry is complex, with a real and an imaginary part, each a 16-bit two's
complement number in Q1.14 (range -2 to 2 - 2^-14). Diagonal entries of a
factor are real and positive.

The datapath carries 20-bit two's complement numbers in Q3.16 (range -8 to
8 - 2^-16). A Q1.14 value enters the datapath shifted left by two bits. We
keep two extra integer bits because a circular pass grows a vector by K_c and
the magnitude pass sees the length of a two-part vector. The two extra
fraction bits take most of the truncation of 16 shifted adds, but the
word-length rule of *Evaluation of CORDIC Algorithms for FPGA Design*,
Section 2, would give about four, so some error remains. It is largest when
the head's v_k is small and entries of v below it are large. Truncation in
the phase pass then leaves the head's angle wrong, every v_i below is turned
by that wrong angle, and the new L_ik is off by more the larger v_i and the
smaller the new L_kk. For example, on a factor whose diagonal is 8192
except L_13,13 = 4268 and L_15,15 = 7748, an update with x zero except
x_13 = (1414, 481) and x_15 = (14728, 12170) gives L'_15,13 = (5917, 2266)
against the exact (5900.1, 2239.0) (Q1.14 integers). Errors of a pair gives
the measured figures.

Every add or subtract in the head and the lanes checks for signed overflow of
its 20-bit result. An overflow sets the entry's overflow flag, and the
wrapped value is carried on. ``>>>`` below is an arithmetic right shift
(floor), and all shifts of datapath values are of 20-bit values.

Column algorithm
----------------

A modification (an update or a downdate) processes columns k = 0 to 15 in
turn. Column k has one head pass for the diagonal and a run of 15 - k lane
entries for rows i = k+1 to 15. The head vectors the pair (L_kk, v_k), where
v is the modification vector, and sends its direction bits to the lane, which
applies the same micro-rotations to every pair (L_ik, v_i). The lane's output
v_i is the modification vector for column k+1.

Head and lanes have the same 36 stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Name
     - Head
     - Lane
   * - 0
     - P0
     - quadrant pre-rotation of v_k, choose q
     - apply q to v_i
   * - 1 to 16
     - P1 to P16
     - circular vectoring of v_k, shift j - 1
     - circular rotation of v_i
   * - 17
     - M0
     - checks, range extension (downdate), choose m
     - apply m to both pairs
   * - 18 to 35
     - M1 to M18
     - magnitude vectoring of (X, Y)
     - rotation of (Re, Re) and (Im, Im) pairs

Phase pass
~~~~~~~~~~

Let (a, b) be the real and imaginary parts of v_k in Q3.16. In P0 the head
sets q = 1 if a < 0 and b >= 0, q = 2 if a < 0 and b < 0, and q = 0 otherwise.
q = 1 rotates by -90 degrees, (a, b) becomes (b, -a); q = 2 rotates by +90
degrees, (a, b) becomes (-b, a). The lanes apply the same q to (Re v_i, Im v_i).
A negation of -8 overflows.

Stage P(j+1), for j = 0 to 15, is a circular micro-rotation with shift j. The
head takes the direction bit d = 1 when b < 0 (its sign bit) and
d = 0 otherwise, and computes

* d = 0: a' = a + (b >>> j), b' = b - (a >>> j)
* d = 1: a' = a - (b >>> j), b' = b + (a >>> j)

A lane applies the head's d of the same stage to its own (a, b) with the same
formulas. After P16 the head holds Y = a, about K_c \|v_k\|, and the lane holds
v_i e^{-j phi} K_c, where phi is the phase of v_k.

Scaling of L
~~~~~~~~~~~~

While the phase pass runs, L_kk (head) and the real and imaginary parts of
L_ik (lane) are scaled by K_c so that they match the vector. With l the
16-bit Q1.14 integer and ``KC = 107922`` (K_c times 2^16, rounded), the scaled
value is ``(l * KC) >>> 14``, a Q3.16 value that never overflows. In the head
this gives X.

Magnitude pass
~~~~~~~~~~~~~~

M0 checks the pair. For both kinds the pass is invalid if X <= 0. For a
downdate, with u = X + Y and w = X - Y (21-bit values), the pass is also
invalid if w <= 0 (the downdated matrix is not positive definite) or if
u > w * 512, beyond the range extension. The head then picks
m = (w * 4 <= u) + (w * 16 <= u) + (w * 64 <= u), from 0 to 3; an update
has m = 0.

For a downdate the range extension is an exact hyperbolic rotation by
m ln 2. For a pair (p, r), with s = p + r and t = p - r,

  p' = ((s >>> m) + (t << m)) >>> 1,   r' = ((s >>> m) - (t << m)) >>> 1

where s, t and the shifted values are checked for overflow of 20 bits. The
head applies it to (X, Y) and the lane to (K_c Re L_ik, Re v_i) and to
(K_c Im L_ik, Im v_i). For an update, M0 passes the values unchanged.

Stages M1 to M18 use the following shifts. A dash passes the values
unchanged.

.. list-table::
   :header-rows: 1

   * - Stage
     - M1 to M16
     - M17
     - M18
   * - update (circular)
     - 0 to 15
     - \-
     - \-
   * - downdate (hyperbolic)
     - 1, 2, 3, 4, 4, 5, ..., 13, 13, 14 (repeats at 4 and 13)
     - 15
     - 16

That is, the hyperbolic shift sequence is 1, 2, 3, 4, 4, 5, 6, 7, 8, 9, 10,
11, 12, 13, 13, 14, 15, 16. The head takes d = 1 when the second value of its
pair is negative. A circular step is as in the phase pass. A hyperbolic step
with shift j is

* d = 0: p' = p - (r >>> j), r' = r - (p >>> j)
* d = 1: p' = p + (r >>> j), r' = r + (p >>> j)

In an update, M17 and M18 pass the values unchanged, and their direction
bits are the sign of the second value, which nothing uses. After M18 the
head holds X = K_c K r, where r = sqrt(L_kk^2 + \|x_k\|^2) for an
update (K = K_c) and sqrt(L_kk^2 - \|y_k\|^2) for a downdate (K = K_h). A lane
holds K_c K times the new L_ik in the first value of each pair and K_c K
times the new v_i in the second.

Gain compensation and write-back
--------------------------------

Every result is multiplied by the inverse of the combined gain and rounded
to Q1.14 in one step. With z the 20-bit Q3.16 value and G the 18-bit
constant of the kind,

  result = round_half_even(z * G / 2^20)

saturated to the 16-bit range. ``G_UPDATE = 96667`` is 2^18 / K_c^2 rounded,
and ``G_DOWNDATE = 192219`` is 2^18 / (K_c K_h) rounded, where
K_c = 1.6467602579 (shifts 0 to 15) and K_h = 0.8281593610 (the hyperbolic
sequence above). A result that saturates sets the entry's saturation flag.
The head's result is the new diagonal L_kk, which is real. For a lane entry
the results are the new L_ik (real and imaginary) and the new v_i. The
imaginary part of the new diagonal is written as zero.

Errors of a pair
----------------

A pair fails when any of these happens in its update or its downdate:

* an invalid magnitude pass (code INDEFINITE);
* an overflow flag on any head or lane stage, or a saturation at any
  write-back, to the factor or to the vector (code OVERFLOW).

INDEFINITE wins when both happen. The processing of a failed pair runs to the
end, the factor in the banks is then undefined, and the subband is marked
invalid. The pair's response is a single beat with the error code.

With every part of L, x and y within +-1, every diagonal of A + x x^H below
1.9, and an exact downdate ratio \|y_k\| / L_kk below 0.99 in every column, no
stage overflows and no write-back saturates. Every entry of a Cholesky factor
is bounded by the square root of its row's diagonal, which bounds the
factors; ``model/range_check.py`` checks the whole statement on 3,000 cases
drawn at the edges of the range. Note that rounding can still move a ratio
just under 0.99 past the limit when its diagonal is small (0.068 at an exact
ratio of 0.989 gave 0.9985), and the pair then ends INDEFINITE.

A single entry of a new factor has no useful bound over this range. A
downdate that leaves the matrix nearly singular magnifies the rounding of
its inputs, and a small head turns the entries below it by a wrong angle
(Number formats), so single entries can differ from the exact result by
hundreds or thousands of LSB. What stays close is the product of the new
factor with its conjugate transpose: it came within 31 LSB of
A + x x^H - y y^H in every draw below, and within 19 LSB in 99% of them.
The model's tests check the fade cases that way, within 8 LSB.

The figures below were measured with ``model/accuracy.py`` at commit
9741113 with its defaults (``python3 model/accuracy.py``), on 6,000 draws
inside the range, draw n from numpy's ``default_rng([1, 0, n])``. The draws
take in turn channel revisions on well-conditioned Gram matrices, the edge
cases of ``model/range_check.py``, and near-diagonal factors with diagonals
of 0.05 to 1 whose x, y or both hold one to three entries of 4 LSB to 0.2
with larger entries below each. The figures are in LSB of Q1.14 and are the
worst values and percentiles seen in these draws, not bounds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
   * - largest entry of L'L'^H - (A + x x^H - y y^H), a pair
     - 31.0 at worst, and 3.7, 18.6 and 26.2 at the 50th, 99th and
       99.9th percentiles of the draws
   * - largest error of a real or imaginary part of an update alone,
       against the exact update
     - 3.9 on the revisions, 36.7 where every new diagonal is at least
       0.25 (3,314 draws), 173.0 in all
   * - downdated diagonal minus the exact downdate of the model's own
       update
     - 1.0 low at the median, 22.6 low to 6.0 high from the 1st to the
       99th percentile, and 570.1 low to 190.3 high at the extremes
       (155.2 low to 50.8 high where every downdate ratio is below 0.9)
   * - pairs that did not end with FACTOR
     - 5 INDEFINITE, all among the edge cases, and no OVERFLOW

Errors do not cancel from pair to pair. Every micro-rotation shift and the
K_c scaling floor, and only the write-back rounds, so the errors share one
sign. Over the range, the truncating shifts lowered the Gram diagonal by up
to 6.9 LSB a pair on average over a factor, and single diagonal entries by
up to 15 LSB a pair. The rate grows with the size of the off-diagonal
entries, most when they share one phase, is highest with small, one-entry
or zero x and y, and is highest in the first pairs. Software therefore
loads a factor again from a fresh decomposition before the largest drift
exceeds its tolerance: over the range, L L^H came up to 599 LSB from A after
40 pairs and up to 2,914 LSB after 250 pairs, on factors whose off-diagonal
entries share one phase. With independent phases it came up to 289 and
1,544 LSB at the edge of the range, and up to 147 and 855 LSB on factors
with diagonals of 0.5 to 0.9 and off-diagonal entries up to 0.15.

The drift also lowers the smallest eigenvalue of L L^H, so a factor whose A
is nearly singular can end a pair with INDEFINITE even though A + x x^H -
y y^H = A. In the draw at the edge below, factors whose A had a smallest
eigenvalue of up to 1.7 LSB did so within 40 pairs, and of up to 9.9 LSB
within 250 pairs. With x = y = 0 it happened only to factors with a
smallest eigenvalue below 0.02 LSB, five of them at the first pair.

These drift figures were measured with ``model/accuracy.py`` at commit
d2d7647 (``python3 model/accuracy.py --jobs 7``; the figures do not depend
on ``--jobs``). It applied 250 pairs with y = x, which leave A unchanged, to
the factors of two draws, once for each kind of x. The figures are in LSB of
Q1.14 and are the worst values seen on these factors, not bounds. Rates are
the fall over all 250 pairs, or over the first 40, divided by the count of
pairs, on the factors that ended every pair with FACTOR; on some factors of
the edge draw the mean diagonal rose.

The first draw has 32 factors with diagonals uniform in 0.5 to 0.9 and
off-diagonal entries of magnitude uniform in 0 to 0.15 at independent
uniform phases (factor n from ``default_rng([1, 1, n])``). The dense vectors
come from the factor's own generator, and those of kind k = 1 to 3 in the
table's order from ``default_rng([1, 1, n, k])``. Every pair ended with
FACTOR.

.. list-table::
   :header-rows: 1

   * - x (= y) of each pair
     - Fall of the mean Gram diagonal per pair: all factors (by factor);
       by factor over the first 40 pairs
     - Fall of the lowest diagonal entry per pair, by factor; over the
       first 40 pairs
     - Largest entry of L L^H - A after 40 and 250 pairs
   * - dense: complex normal, RMS 0.05 to 0.5 an entry
     - 1.05 (0.97 to 1.13); 0.97 to 1.21
     - 1.20 to 1.61; 1.30 to 2.00
     - 79.9 and 403.0
   * - small: complex normal, RMS 0.005 to 0.05 an entry
     - 1.27 (1.12 to 1.42); 1.14 to 1.45
     - 1.55 to 2.21; 1.54 to 2.34
     - 93.6 and 553.3
   * - one entry: a single entry of magnitude up to 0.5 in a random row
     - 1.67 (1.45 to 1.90); 1.46 to 2.01
     - 1.99 to 3.10; 2.14 to 3.11
     - 124.5 and 774.4
   * - zero: x = y = 0
     - 1.83 (1.58 to 2.13); 1.84 to 2.40
     - 2.70 to 3.42; 2.88 to 3.67
     - 146.9 and 854.9

The second draw lies at the edge of the range, with 256 factors. Its first
192 are a grid: for each diagonal d of 0.5, 0.6, 0.7, 0.8, 0.85, 0.9, 0.95
and 0.99, every diagonal entry is d and the off-diagonal entries of each row
have one magnitude, which brings the row's Gram diagonal to 1.89 (at most
0.99 an entry), all at one phase, 0 to 345 degrees in steps of 15. The other
64 have diagonals uniform in 0.5 to 0.99, each row filled in the same way to
a level uniform in 1.7 to 1.89, at independent uniform phases (factor n from
``default_rng([1, 2, n])``). The vectors of kind k, numbered 0 to 3 as in
the first table, come from ``default_rng([1, 2, n, k])``, and each is drawn
again until every diagonal of A + x x^H is below 1.9. Dense x is left out:
the filled rows leave room for entries of x below 0.1 only. Every factor
that ended a pair with INDEFINITE is of the grid, and so are the factors
with the largest rates over 250 pairs and the largest entries of L L^H - A. The 64 factors with independent phases gave up to 3.53
LSB a pair on the mean diagonal, 6.18 on the lowest entry, and 288.8 and
1,544.2 LSB after 40 and 250 pairs (zero x).

.. list-table::
   :header-rows: 1

   * - x (= y) of each pair
     - Fall of the mean Gram diagonal per pair: all factors (by factor);
       by factor over the first 40 pairs
     - Fall of the lowest diagonal entry per pair, by factor; over the
       first 40 pairs
     - Largest entry of L L^H - A after 40 and 250 pairs
     - Factors that ended a pair with INDEFINITE
   * - small: complex normal, RMS 0.005 to 0.05 an entry
     - 1.63 (-0.88 to 4.90); -1.36 to 5.16
     - 0.84 to 6.51; 0.62 to 6.92
     - 276.8 and 1,626.6
     - 9 of 256
   * - one entry: a single entry of magnitude up to 0.5 in a random row
     - 3.07 (-0.95 to 6.40); -0.90 to 6.85
     - 1.10 to 9.40; 0.97 to 10.18
     - 407.0 and 2,350.3
     - 62 of 256
   * - zero: x = y = 0
     - 2.28 (-0.89 to 5.60); -1.07 to 6.47
     - 0.92 to 11.66; 1.69 to 14.98
     - 599.3 and 2,914.1
     - 21 of 256

An overflow can make a later check meaningless. The range-extension case
L_kk = 1, y_k = 0.995, L_ik = 1.2, y_i = -1.2, L_ii = 1 (i = k + 1) is
indefinite, but its lane value wraps in column k, so the pair ends with
OVERFLOW.

Memories
--------

Factor store
~~~~~~~~~~~~

A subband's factor is stored column by column. Each column starts on a word
boundary, so column k takes ceil((16 - k) / 4) words and a subband takes 40.
Word w of column k holds rows k + 4w to k + 4w + 3, one 32-bit entry each,
with row k + 4w in bits 31 to 0. Unused entries of a column's last word are
written as zero.

.. list-table::
   :header-rows: 1

   * - Bank
     - Columns
     - Word offsets
   * - 0
     - 0, 1
     - column 0 at 0 to 3, column 1 at 4 to 7
   * - 1
     - 2, 3
     - 0 to 3, 4 to 7
   * - 2
     - 4, 5, 8
     - 0 to 2, 3 to 5, 6 to 7
   * - 3
     - 6, 7, 9
     - 0 to 2, 3 to 5, 6 to 7
   * - 4
     - 10 to 15
     - 0 to 1, 2 to 3, 4, 5, 6, 7

The bank address is subband * 8 + word offset, so the five banks are full.
An entry holds its real part in bits 15 to 0 and its imaginary part in bits
31 to 16.

Vector store
~~~~~~~~~~~~

The vector store has 32 slots of 16 entries. Quad q of slot n (entries 4q to
4q + 3) is at address n * 4 + q in both register files: entries 4q and
4q + 1 in file 0 (even words) and entries 4q + 2 and 4q + 3 in file 1 (odd
words), so one read of both files gives four consecutive entries. Only the
ingress writes the vector store, and only column 0 of a modification reads
it. A pair takes two slots, one for each vector, and frees them once its
downdate has read column 0.

The rotated vectors of later columns stay in the lanes. Each lane returns its
output v_i to its own input through a feedback delay line, so that column
k + 1 of a modification runs on the same lane as column k, and the head takes
v_{k+1} from the same line.

Schedule
--------

Time is cut into slots of 42 cycles. A frame counter counts 0 to 125, three
slots, and the slots that begin at counts 0, 42 and 84 belong to lanes 0, 1
and 2. A pair is taken at a slot boundary. Its update runs in that slot and
its downdate in the next, each with all its columns on its slot's lane, so
the downdate follows its update by 42 cycles and a new pair can start every
second slot. The frame counter stops at 0 once the sequencer's history
holds no record of a pair, which happens 20 slots (``HISTORY_DEPTH``) after
the slot of the last downdate or dropped pair. For a pair alone that is 28
cycles after the last beat of its factor has been taken. A pair that
arrives while the counter waits starts at once, and one that arrives while
it runs waits for the next slot boundary, so a pair sent in the first
cycle after an earlier pair's factor takes up to 28 cycles longer than one
sent alone (873 cycles against 845 in the testbench's run-out case).

The sequencer decodes the column table in three registered stages, so the
first cycle s0 of a modification is the third cycle after its slot boundary.

Column k of a modification starts at cycle s = s0 + c_k, where c_k is the
column table in ``cfu_schedule_pkg`` (generated by ``model/schedule.py``).
c_0 is 3, because column 0 reads quad 0 of the vector store three cycles
before its head pass and that read must not come before the slot starts.
At cycle s the head's stage P0 holds v_k. The lane entry at offset
o = i - k (1 to 15 - k) holds v_i in stage P0 at cycle s + o, one cycle
behind the previous entry, so the first entry follows the head one cycle
behind. Each stage is one cycle.

.. list-table::
   :header-rows: 1

   * - Event, column k, offset o, word w
     - Cycle
   * - vector store read, column 0, quad q
     - s + 4q - 3
   * - factor bank read of word w
     - s + 4w + 12 (data in the L register at s + 4w + 15)
   * - L_ik enters the K_c multiply
     - s + o + 15
   * - stage M0
     - s + o + 17
   * - rounded result valid
     - s + o + 39
   * - factor bank write of word w
     - s + o_last + 40 + e_kw
   * - v_{k+1} enters the head, the next entries enter the lane
     - s + (c_{k+1} - c_k), through a delay line of c_{k+1} - c_k - 40
       cycles from the lane's output register

o_last is the offset of the last entry of word w, and e_kw (0 to 3) is a
write delay chosen by the table search. The offset of the head is 0.

The table satisfies, for all columns of all modifications that can be in
flight at once:

* the head starts at most one pass a cycle (all c_k differ modulo 42);
* a lane takes at most one entry a cycle (runs of one lane do not overlap
  modulo 126);
* a bank has at most one read or write a cycle (modulo 42), and a lane has
  at most one bank read and one bank write a cycle, in the order of its
  entries;
* c_{k+1} - c_k >= 41, so that v_{k+1} returns before it is needed;
* a downdate's read of a word comes after its update's write of it.

Egress reads and factor loads use the bank cycles that the table leaves free
while anything is in flight, and every cycle otherwise.

Direction bits
~~~~~~~~~~~~~~

The direction bit of each head stage (q in P0, m in M0, d elsewhere) is
registered once for each rotation unit that uses it, next to that unit: the
phase unit of each lane for stages P0 to P16, and the real and imaginary
units of each lane for M0 to M18. A copy loads in the cycle in which the
run's first entry is in the stage before its own, which is the cycle in
which the head pass is in that stage, and holds while the rest of the run
passes, so one head pass serves all 15 - k entries of its run. The quadrant
q is made in P0, one cycle before the run's first entry reaches the lane,
so each phase unit also captures q every cycle and the first entry uses
that capture.

The sign of the head's second value drives both adders of the next stage
and every lane's copy. We register it three times, one flop for each adder
of the head's next stage and one for the lanes, so that no one net drives
all of them. This is the fan-out split of *Evaluation of CORDIC Algorithms
for FPGA Design*, Section 8.1, done with duplicated sign flops instead of a
wider adder, because the copies must carry the wrapped sign after an
overflow exactly as the model does.

Pairs and ordering
------------------

A pair is taken only when its subband is not locked. A started pair locks
its subband until egress has read its factor out of the banks, or until the
pair fails, and a factor read locks it until its readout. A pair taken on an
invalid subband is dropped with the code INVALID_SUBBAND and is never
started, so a pair can never run on the result of a failed pair. A pair is
also held while the 32-entry completion queue of the egress has no room for
it beside the pairs in flight. Pairs start in their ingress order, and a
pair that is held holds the pairs behind it.

Egress sends a pair's factor after the downdate's last column is written and
the pair's status is known, so the code in ``m_axis_tuser`` is valid on
every beat. Because the next pair on the subband waits for that readout, a
factor can never be overwritten before egress has read it. Back-to-back
pairs on one subband therefore run at the pair latency, while a refresh in
user-major order, which visits a subband once in 32 pairs, runs at one
modification per 42 cycles.

Rate and latency
----------------

A user-major refresh runs at 42 cycles per modification, one slot each. The
latency of an uncontended pair, from the handshake of its last ingress beat
to the handshake of the last beat of its factor, is the ingress delay, three
cycles from the slot boundary to s0, 42 cycles to the downdate, c_15, 40 + e
cycles to write the last column, and the egress readout. The requirement is
at most 42 cycles a modification and at most 900 cycles of latency
(*Brehat-CFU interface*, Rate).

``model/cycles.py`` gives both figures for the table as built, 42 cycles a
modification and a latency of 840 cycles. The testbench measures the rate
over a full refresh of 1,024 modifications, leaving out the first 64 pairs,
which fill the pipeline, and the latency on a pair sent alone. Its workload
and latency runs at commit 3301af2 measured 42.0 and 845 cycles, and the RTL
has not changed since. Note that the rate sits exactly on 42 cycles, one
modification a slot, with no margin.

Clocks, reset and test
----------------------

There is one clock, ``clk``. ``rst_n`` passes through a three-stage
synchronizer (``cfu_reset_sync``), and every register that needs a reset
takes the synchronized reset from its third stage synchronously. Datapath
registers have no reset. The port handshakes are blocked from the second
stage, one edge ahead of the logic. The first stage may be metastable, so it
feeds the second alone; a two-stage synchronizer would have had to feed the
port block from its first stage.

Registers are grouped behind clock gates (``cfu_clock_gate``, one ICGx1 each)
whose test enable is ``scan_en``. The synchronized reset is ORed into every
gate's enable, so gated registers see it. Every register is on one of 16
scan chains, stitched after placement. ``scan_en`` is buffered straight to
the scan flops, the clock gates and the SRAM enables, and the SRAM chip
enables are forced off while ``scan_en`` is high.
