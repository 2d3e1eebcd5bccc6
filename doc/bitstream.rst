Harbinger-ENC bitstream
=======================

The coded stream of a frame is a sequence of 64-bit words. Each word carries a
4-bit tag in bits [63:60] and 60 bits of payload. Chunk words carry the coded
bits of one lane, the raw bits or the side stream, which holds the stream
lengths and the short tails of every segment. A frame trailer closes each
frame. Two revisions exist: revision 0 (base) and revision 1 (zero-tree
signaling).

Records
-------

Every half-group of a subband row (two horizontally adjacent coefficients,
columns 2j and 2j+1) becomes one record. A component's records are produced
in the event order given in :doc:`specification`, which depends only on
positions. Within an event the bands come in the order HL, LL5 (low-pass rows)
or LH, HH (high-pass rows).

For a record, q(c) is the bit length of ``|c|``, and m(c) is the MQD of member c
(the parent MQD m_P written by c's child group, for levels 2 to 5; 0 at level 1
and in LL5). The record's own level is m_half = max over both members of
max(q(c), m(c)). A top half (even subband row) has m_top = m_half. A bottom
half has m_bot = m_half, and m_P = max(m_top, m_bot) for its sibling group.
The groups of level 5 and LL5 are roots.

Binarization
------------

TU(v, M) is the truncated unary code of v with maximum M: bins (i < v) for
i = 0, 1, ... up to and including the first 0, and at most M bins. It has no
bin when M = 0. Its bins 0 and 1 are modeled and its later bins are raw.

A coefficient coded with m bits has no bin if m = 0. Otherwise its magnitude
bit m-1 is modeled, bits m-2 down to 0 are raw, and a raw sign bit (1 for
negative) follows if the magnitude is not zero.

The bins of a record, in decode order:

1. bottom half of a root group: m_P in 4 raw bits, most significant first,
2. bottom half: TU(m_P - m_top, m_P), then TU(m_P - m_bot, m_P),
3. levels 2 to 5, not LL5: TU(m_half - m(c0), m_half), then the same for c1,
4. member 0 (column 2j) with m_half bits, then member 1.

In revision 1, a member code of step 3 with m_half of 1 or more starts with a
flag bin z = (m(c) = 0). If z is 0, TU(m_half - m(c), m_half - 1) follows. The
bins 0 and 1 of this sequence are modeled with the member contexts and the
later bins are raw, so a record keeps at most two modeled bins per member code.
The records of the subtree below a member with z = 1 have no bins, as in
revision 0, because the m_P of their groups is zero.

Contexts
~~~~~~~~

Each lane has 30 contexts. With x = level - 1 for levels 1 to 5 and x = 5 for
LL5, context x codes the magnitude MSB, and context 6 + 4x + 2k + b codes bin b
(0 or 1) of an MQD code of kind k (0 for the half codes of step 2, 1 for the
member codes of step 3).

Segments
--------

A segment is the records of one region of the reversal buffer: up to 85
consecutive records of one component, 85 except for the last segments of a
frame. The three components' segments of one buffer come in the order Y, Cb,
Cr. Within a segment the records are coded from the last produced to the
first. Record k of the segment in that order (k from 0) goes to lane
k mod LANES, and all raw bits of the segment, in the same order (from the
last produced record to the first), form the raw stream. Every context
restarts at state 0 with MPS 0 at the start of a segment, and every lane's
coder restarts there and is terminated at the end of the segment, so each
segment decodes on its own once its parents' MQDs are known.

Arithmetic coder
----------------

The coder is the binary arithmetic coder of H.264 (9-bit range, 10-bit low,
64 states), with its tables computed from the exponential state model::

   alpha       = (0.01875 / 0.5) ^ (1/63)
   p[s]        = 0.5 * alpha ^ s
   RANGE[s][q] = max(6, floor(p[s] * (288 + 64q) + 0.5))          q = 0 .. 3
   NEXT_MPS[s] = min(s + 1, 62)
   NEXT_LPS[s] = clamp(round(ln((alpha p[s] + 1 - alpha) / 0.5) / ln(alpha)), 0, 62)

``model/tables.py`` computes the tables and writes ``rtl/coder_table.v``.
At a segment start: low = 0, range = 510, the first output bit is suppressed,
and no bit is outstanding. A bin with context (s, mps):

.. code-block:: none

   q = (range >> 6) & 3,  r = RANGE[s][q],  range = range - r
   LPS (bin != mps): low = low + range, range = r, if s = 0 then mps = 1 - mps, s = NEXT_LPS[s]
   MPS:              s = NEXT_MPS[s]
   while range < 256:
       low < 256:   put 0
       low >= 512:  low = low - 512, put 1
       otherwise:   low = low - 256, one more outstanding bit
       range = 2 range, low = 2 low

``put b`` writes b (unless it is the suppressed first bit) and then every
outstanding bit as 1 - b.

A lane that coded no bin in the segment writes nothing. A lane that coded at
least one bin is terminated with two bits. After the last bin's
renormalization, range is at least 256 and low + range is at most 1024, so
v = (low + 255) & 0x300 lies in [low, low + range) and is 0, 256, 512 or 768.
The coder does ``put`` of bit 9 of v and then writes bit 8 of v. The decoder
reads zeros past the last bit of a lane, so it sees v followed by zeros and
decodes the same bins.

Streams
-------

A segment has LANES + 1 streams: lanes 0 to LANES-1 and the raw stream, which
has index LANES. Stream s writes n_s bits in the segment. Its first
60 * floor(n_s / 60) bits are sent as full chunks of the stream's tag, and the
remaining t_s = n_s mod 60 bits (the tail) go to the side stream.

The side stream is one bit string for the whole frame. For every segment, in
production order (buffer by buffer, Y, Cb, Cr), and for s = 0 to LANES, it
holds the Exp-Golomb code of order 0 of n_s followed by the t_s tail bits of
stream s. The code of n is L - 1 zeros followed by the L-bit binary of n + 1,
where L is the bit length of n + 1:

.. list-table::
   :header-rows: 1

   * - n
     - Code
   * - 0
     - 1
   * - 1
     - 010
   * - 2
     - 011
   * - 3
     - 00100

The side stream is cut into chunks of tag 9, and the last side chunk of a
frame is padded with zeros. Every segment adds at least LANES + 1 bits, so a
frame always has at least one side chunk.

Words
-----

.. list-table::
   :header-rows: 1

   * - Tag
     - Word
     - Payload
   * - 0 to 7
     - lane chunk
     - 60 coded bits of that lane, first bit in bit 59
   * - 8
     - raw chunk
     - 60 raw bits, first bit in bit 59
   * - 9
     - side chunk
     - 60 side stream bits, first bit in bit 59
   * - 0xA to 0xE
     - reserved
     - never sent
   * - 0xF
     - frame trailer
     - [59:40] rows coded, padding included, [39:36] revision, [35:32] LANES, [31] line error and [30] frame error of this frame (not the sticky bits of ``STATUS``), [29:18] ``STRIPE_ROWS``

Unused payload bits are 0. Only the last side chunk of a frame and the frame
trailer can have unused bits. A lane or raw stream that writes fewer than 60 bits
in a segment has no chunk in it.

The words of one tag are sent in stream order. Words of different tags may
come in any order within a frame, so the lane chunks of segment k + 1 may
come ahead of the side chunk that holds the tails of segment k. Every word of
a frame comes before its frame trailer, which is the last word of the frame,
and no word of the next frame comes before it. ``model/encoder.py`` sends each
segment's lane chunks by tag, then its raw chunks, then the side chunks that
the segment completes, and ends the frame with the last side chunk and the
frame trailer.

Decoding
--------

A decoder collects a frame's words by tag up to the frame trailer. Because the
record order depends only on positions, the row count in the frame trailer
gives the number of segments, their record counts and the level, band, half
and position of every record. The decoder parses the side stream from its
start. For every segment in production order and every stream s, it reads the
code of n_s, takes the next floor(n_s / 60) chunks of stream s and then t_s
bits of the side stream, which together are the stream's bits in the segment.
After the last segment every chunk is used, and fewer than 60 side bits are
left, all of them zero.

The decoder then decodes each component's segments from the last to the
first, and within a segment the records in the order they were coded, which
is the reverse of their production order, so a parent's MQD is always known
before its children are decoded. A lane decoder loads 9 bits at the start and
reads zeros past the lane's last bit. The termination needs no decoding step.
After the last bin of a lane the offset is below 256 and the decoder has read
exactly 8 bits past the lane's last bit, and the raw stream is used up
exactly.

The revision in the frame trailer selects the binarization of the member
codes. A decoder that applies the wrong one misreads the member codes and
every bin after them, so it must reject a frame whose revision it does not
know.
``model/decoder.py`` is the reference. It knows revisions 0 and 1, and it
rejects a frame that breaks any of these rules.

Coding efficiency
-----------------

The table gives the stream size in bits per pixel at LANES = 6, revision 0 and
64-row stripes, as printed by ``python3 model/efficiency.py``. Coded bits
include the lane terminations, lengths are the Exp-Golomb codes in the side
stream, tags are 4 bits per word, and padding is the zero fill of the last side
chunk plus the frame trailer's payload. The flat frame is 2048 in every color,
the smooth frame is the smooth image of ``model/check.py``, textured is the
textured test case, and the noise frames have 16 or 4 levels per color around
2048.

.. list-table::
   :header-rows: 1

   * - Input
     - Rows
     - Coded
     - Raw
     - Lengths
     - Tags
     - Padding
     - Total
     - Restart share
   * - flat
     - 64
     - 0.000
     - 0.012
     - 0.125
     - 0.009
     - 0.002
     - 0.147
     - none
   * - smooth
     - 128
     - 1.459
     - 0.702
     - 0.697
     - 0.191
     - 0.001
     - 3.049
     - 25.7%
   * - textured
     - 128
     - 5.651
     - 9.860
     - 1.513
     - 1.135
     - 0.000
     - 18.160
     - 11.8%
   * - noise 16
     - 64
     - 5.655
     - 10.010
     - 1.525
     - 1.146
     - 0.002
     - 18.338
     - 12.1%
   * - noise 4
     - 64
     - 5.361
     - 4.602
     - 1.457
     - 0.761
     - 0.002
     - 12.184
     - 13.0%

The restart share compares the coded bits of every lane with the bits of one
coder per lane that never restarts its contexts or its interval and is
terminated once per frame, over the same bins. Such a coder cannot decode a
segment on its own and serves only as a reference. The flat frame has no
modeled bins, and its cost is the length codes and the raw m_P of the roots.
