Harbinger-ENC bitstream
=======================

The coded stream of a frame is a sequence of 64-bit words. Each word carries a
4-bit tag in bits [63:60] and 60 bits of payload. Chunk words carry the coded
bits of one lane or the raw bits, trailer words close segments and frames.
Two revisions exist: revision 0 (base) and revision 1 (zero-tree signaling).

Records
-------

Every half-group of a subband row (two horizontally adjacent coefficients,
columns 2j and 2j+1) becomes one record. A component's records are produced
in the event order given in :doc:`specification`, which depends only on
positions. Within an event the bands come in the order HL, LL5 (low-pass rows)
or LH, HH (high-pass rows).

For a record, q(c) is the bit length of |c|, and m(c) is the MQD of member c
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
The tree coder marks a top half with m_top = 0 and a bottom half with m_P = 0
of a non-root group (word bit 63). Such a record lies in a subtree that the
decoder already knows to be zero, and it has no bins.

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
k mod LANES, and all raw bits of the segment, in record order, form the raw
stream. Every context restarts at state 0 with MPS 0 at the start of a
segment, and every lane's coder restarts and is terminated at its end, so each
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
outstanding bit as 1 - b. At the end of the segment, also for a lane that
coded no bin: range = range - 2, low = low + range, range = 2, renormalize,
put bit 9 of low, then write bit 8 of low and a 1.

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
   * - 0xD
     - segment trailer B
     - lane i's valid bits in its last chunk at [59-6i : 54-6i], i = 0 to 7, 0 for absent lanes
   * - 0xE
     - segment trailer A
     - [59:58] component, [57:51] records, [50:39] words in the segment including both trailers, [38:33] valid bits in the last raw chunk (0 if none)
   * - 0xF
     - frame trailer
     - [59:40] rows coded, padding included, [39:36] revision, [35:32] LANES, [31] line error, [30] frame error, [29:18] ``STRIPE_ROWS``

Unused payload bits are 0. The last chunk of each stream in a segment is
padded with zeros, and its valid bit count (1 to 60) is in the trailers.
Every lane has at least one chunk per segment, because the termination alone
writes bits. The raw stream may be empty.

A segment is all its chunks, then trailer A, then trailer B. The chunks of
different tags may come in any order within a segment, and the chunks of one
tag come in stream order. After the last segment of a frame comes the frame
trailer.

Decoding
--------

A decoder gathers a frame's words, splits them into segments at the
trailers, and collects each stream's chunks. Because the record order depends
only on positions, the decoder knows the level, band, half and position of
every record. It decodes each component's segments from the last to the
first, and within a segment the records in the order they were coded, which
is the reverse of their production order, so a parent's MQD is always known
before its children are decoded. ``model/decoder.py`` is the reference.
