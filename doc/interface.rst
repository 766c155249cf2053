Brehat-CFU interface
====================

Brehat-CFU takes modification vectors and configuration packets on a 128-bit
AXI4-Stream slave from the channel predictor and returns factors and
responses on a 256-bit AXI4-Stream master to the weight engine. Everything
runs on ``clk``. This page gives all that can be seen at the ports, so that
the block can be verified from it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asynchronous, synchronized inside
   * - ``s_axis_tdata``
     - in
     - 128
     - ingress data
   * - ``s_axis_tvalid``
     - in
     - 1
     - ingress beat valid
   * - ``s_axis_tlast``
     - in
     - 1
     - last beat of a packet
   * - ``s_axis_tready``
     - out
     - 1
     - ingress beat taken
   * - ``m_axis_tdata``
     - out
     - 256
     - egress data
   * - ``m_axis_tuser``
     - out
     - 16
     - egress packet code, and the subband, user and tag of the ingress
       header that the packet answers, the same on every beat
   * - ``m_axis_tvalid``
     - out
     - 1
     - egress beat valid
   * - ``m_axis_tlast``
     - out
     - 1
     - last beat of a packet
   * - ``m_axis_tready``
     - in
     - 1
     - egress beat taken
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs, one for each of the 16 chains
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs, one for each of the 16 chains

A beat is transferred on a rising edge of ``clk`` at which both ``tvalid``
and ``tready`` are high. The block follows the AXI4-Stream rules: once
``m_axis_tvalid`` is high it stays high, with the same data, until the beat
is taken. The predictor may raise ``s_axis_tvalid`` at any time.

Entries
-------

An entry is 32 bits: the real part in bits 15 to 0 and the imaginary part in
bits 31 to 16, each a two's complement Q1.14 number. Entry e of a beat lies in
bits 32e + 31 to 32e, so an ingress beat holds 4 entries and an egress beat 8.

Ingress packets
---------------

Every packet starts with a header beat. Fields of the header:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - type
     - 1 pair, 2 factor load, 3 factor read, 4 register write, 5 register
       read
   * - 8:4
     - subband
     - 0 to 31
   * - 12:9
     - user
     - 0 to 15, returned in the response
   * - 16:13
     - tag
     - returned in the response
   * - 31:24
     - register
     - register index, for types 4 and 5
   * - 63:32
     - data
     - register write data, for type 4

Other bits are ignored.

.. list-table::
   :header-rows: 1

   * - Type
     - Beats with header
     - Payload
   * - pair
     - 9
     - beats 1 to 4: update vector x, entries 0 to 15; beats 5 to 8:
       downdate vector y, entries 0 to 15
   * - factor load
     - 35
     - beats 1 to 34: the 136 entries of the factor in column order (column 0
       rows 0 to 15, then column 1 rows 1 to 15, and so on)
   * - factor read
     - 1
     - none
   * - register write
     - 1
     - none
   * - register read
     - 1
     - none

``s_axis_tlast`` must be high on the last beat of the packet and low on the
others. A packet of an unknown type, or whose ``tlast`` comes on another
beat, is malformed: its beats are taken and dropped up to and including the
beat with ``tlast``, and a MALFORMED response is sent. A malformed pair
changes nothing. A malformed factor load leaves its subband invalid.

Egress packets
--------------

``m_axis_tuser``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 4:0
     - subband
   * - 8:5
     - user
   * - 12:9
     - tag
   * - 15:13
     - code

Subband, user and tag are those of the header of the ingress packet that
the response answers, for every code.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Beats
     - Sent for
   * - 0
     - FACTOR
     - 17
     - a pair that completed; the new factor, 136 entries in column order
   * - 1
     - READBACK
     - 17
     - a factor read; the stored factor in the same order
   * - 2
     - DONE
     - 1
     - a factor load accepted, a register write, a register read (data in
       bits 31 to 0)
   * - 3
     - INDEFINITE
     - 1
     - a pair whose downdate is not positive definite or beyond the range
       extension, or that met a diagonal at or below zero
   * - 4
     - OVERFLOW
     - 1
     - a pair that saturated at a write-back or overflowed inside the
       datapath
   * - 5
     - INVALID_SUBBAND
     - 1
     - a pair on an invalid subband, dropped
   * - 6
     - LOAD_REFUSED
     - 1
     - a factor load whose diagonal has an entry with a real part at or
       below zero or a nonzero imaginary part
   * - 7
     - MALFORMED
     - 1
     - a malformed packet

A factor read returns the stored factor as READBACK whether or not the
subband is valid; the VALID register tells which. ``tdata`` of a single-beat
response is zero except for register read data.
The 17 beats of a factor carry entries 0 to 135 in column order, and the last
beat holds entries 128 to 135. The code is valid on every beat, because a
factor is sent only after its pair's status is known.

Subbands and pairs
------------------

After reset every subband is invalid. An accepted factor load makes its
subband valid, and a refused or malformed one makes it invalid. A pair that
fails (codes 3 and 4) makes its subband invalid, and later pairs on it are
dropped with code 5 until the next accepted factor load. Note that the
imaginary part of every diagonal entry of a FACTOR packet is zero. A
READBACK packet returns the banks as they are, and a refused or malformed
load may already have written words there.

Ordering
--------

The ingress takes packets in order. Where requests meet, the outcome is:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two pairs on one subband
     - the second starts only after egress has read the first's factor out
       of the banks, and sees that factor. If the first fails, the second is
       dropped with code 5. Its response follows the first's.
   * - pairs on different subbands
     - responses come in the order the pairs started, which is their
       ingress order
   * - configuration packets and malformed packets
     - their responses (codes 1, 2, 6 and 7) come in the ingress order of
       the packets
   * - a factor load or factor read behind pairs or a factor read on its
       subband
     - it waits at the ingress, and holds every packet behind it, until
       every earlier pair on the subband has been started or dropped, every
       started pair has failed or had its factor read out by egress, and
       every earlier factor read has had its readout. A read returns the
       factor after those pairs, and a load replaces it.
   * - a pair behind a factor read on its subband
     - the pair starts only after the readout, so the read does not see it
   * - a pair behind a factor load on its subband
     - the pair sees the loaded factor, or is dropped if the load was
       refused or malformed
   * - a factor read behind a factor load on its subband
     - returns the banks as the load left them, which is the loaded factor
       if the load was accepted
   * - a register access behind a factor load
     - sees VALID as the load left it
   * - a register access behind pairs
     - its response may come before the responses of earlier pairs (the
       order is free), and Registers gives when it acts
   * - responses of different kinds
     - the order between pair responses and configuration responses is free

Rate
----

In a refresh that visits each subband once in 32 pairs, the block takes one
modification every 42 cycles, a pair every 84, as long as the egress is not
stalled. A pair completes within 900 cycles of its last ingress beat when
nothing else is in flight and ``m_axis_tready`` stays high. Back-to-back
pairs on one subband run one pair per pair latency. While egress is stalled,
the factors of completed pairs wait in the banks. The egress queues the
results of up to 32 pairs, and a pair starts only while that queue has room
for it beside the pairs in flight. A pair that cannot start holds the pairs
behind it. The ingress keeps taking pairs until 16 of them hold vector store
slots (a pair holds its slots from its header until its downdate has read
them or it is dropped), and then stops at the next pair header, after
taking up to four beats of that pair, its header among them, into the
ingress buffer.
Configuration responses have a queue of four, and any other packet that
needs a response waits at the ingress while that queue is full.

A factor load writes its 40 bank words through the same bank port that the
egress reads factors from, in the bank cycles that the column table leaves
free. When both wait, they take the port in turns, so readouts of other
subbands cannot starve a load. The ingress buffers four beats, and the first
four beats of a load (the header among them) may be taken while its header
still waits as described under Ordering. From the handshake of its fifth
beat to that of its last, the block holds a factor load's beats
(``s_axis_tvalid`` high and ``s_axis_tready`` low) for at most 200 cycles in
all, whatever the egress is reading and whether ``m_axis_tready`` is high or
not. Each of the 40 words waits for at most one readout word ahead of it and
for the busy cycles of its bank. Stepping both word sequences through every
phase of the column table gives at most 160 cycles for the whole factor, and
the rest is margin. A load that meets no readout is held for about 17
cycles, because its 34 payload beats make 40 bank words.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Description
   * - 0
     - ID
     - RO
     - 0x43465501
   * - 1
     - VALID
     - RO
     - bit n is 1 while subband n is valid
   * - 2
     - PAIRS
     - RO
     - pair responses with code FACTOR, wrapping at 2^32
   * - 3
     - ERRORS
     - RO
     - responses with codes 3 to 7, wrapping at 2^32
   * - 4
     - STICKY
     - RW1C
     - bit 0 for an OVERFLOW response, bit 1 for INDEFINITE, bit 2 for
       MALFORMED. Writing 1 clears a bit, and a bit set and cleared in the
       same cycle stays set.
   * - 5
     - SCRATCH
     - RW
     - 32 bits, no effect

Reads of other indices return zero and writes to them are ignored; both get
a DONE response.

A register access acts at one edge of ``clk``. A write changes its register
at that edge, and a read returns the value held up to it. The edge is no
earlier than the second edge after the handshake of the access's header and
no later than the third edge before the handshake of its DONE response. It
comes later than the second edge when the access waits at the ingress,
behind other packets (Ordering) or for room in the configuration response
queue (Rate). VALID, PAIRS, ERRORS and STICKY change for a response at one
edge, no earlier than the second edge after the handshake of the last beat
of the packet that the response answers and no later than the second edge
before the handshake of the response's first beat. Within these bounds the
timing is free. A register read whose header is taken at or after the first
beat of a response therefore sees that response's changes, and one whose
DONE response is taken at or before the last beat of the packet does not.

Reset
-----

``rst_n`` is asserted low asynchronously and released at any time. The
synchronized reset asserts at the third rising edge of ``clk``, counted from
the first edge that sees ``rst_n`` low, and is released at the third edge
counted from the first that sees it high. ``rst_n`` must stay low for at
least three rising edges of ``clk``, so that the ports are blocked before
the predictor and the weight engine leave the reset that they share with
the block. From the edge at which it asserts, ``s_axis_tready`` and
``m_axis_tvalid`` are low, and they stay low to the end of the first cycle
after it is released, so no beat is taken or offered while the logic behind
a port is in reset. ``m_axis_tlast`` and ``m_axis_tuser`` are cleared to
zero at the same edge, so none of these four outputs is unknown once the
reset has acted. ``m_axis_tdata`` has no reset and is defined only while
``m_axis_tvalid`` is high. A packet cut by reset is lost on both sides, and
so are the pairs in flight and their responses. After reset all subbands are
invalid, the counters, sticky bits and SCRATCH are zero, and the factor
banks and vector store keep undefined contents. The predictor and the weight
engine must reset their stream interfaces with the same reset, as ARESETn
does for AXI4-Stream, because a factor cut in mid-packet has no ``tlast``.

``scan_en`` must be low in functional mode. ``scan_in`` and ``scan_out`` are
used only in scan shift. The chains are stitched after placement, so in the
RTL ``scan_out`` is tied low and ``scan_in`` is unused.
