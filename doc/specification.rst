.. ------------------------------------------------------------------------------
.. specification.rst
.. Hyalite-RMW design specification
.. ------------------------------------------------------------------------------

===============================
Hyalite-RMW Specification
===============================

1 Design
========

Hyalite-RMW is the read-modify-write page merger of the flash controller. A
merge request brings a page tag, a 64-bit dirty-line mask and the dirty 64 B
lines of a 4 KiB page. The old page arrives as soft-read LLRs from the NAND
read path and is decoded by a layered offset min-sum LDPC decoder. Clean lines
are taken from the decoded page, dirty lines from the request, and the merged
page is re-encoded and streamed to the channel sequencer. One hardened
instance is placed four times in the controller, one for each group of four
NAND channels.

The block is built in ASAP7 at a core clock of 1.0 GHz. It holds 23 SRAM
macros, and about 52,000 standard cells were planned (synthesis gives
84,347 at commit 358812c). Its ports, packets, completions and reset behaviour are given in
the Hyalite-RMW Interface. This document gives the code, the decoder and its
schedule, the memories, the units and their signals, the clocking, the
floorplan and the power grid.

The RTL is frozen as it stands at commit 358812c, the last commit to change
it. From here an RTL change needs a reason from a report, a review or a
failing test. The outline of section 8 is frozen with it.

The units are listed in the next table.

==================  ====================  ===========================================================
Unit                Clocks                Function
==================  ====================  ===========================================================
``fab_ingress``     clk_fab, clk_core     packet parser, configuration decoder, stream FIFO to the
                                          core, request credit, dirty-line writer, 2 dirty buffers
``llr_loader``      clk_llr, clk_core     LLR beat FIFO to the core, page framing and matching,
                                          packing, 2 staging macros
``ldpc_decoder``    clk_core              64 lanes, two codeword slots, cyclic shifter, syndrome,
                                          unload, 18 macros
``merge_tracker``   clk_core, clk_fab     owed list, two tracker entries, region ownership, status,
                                          merged-page macro, completion FIFO to clk_fab
``qc_encoder``      clk_core              merge of dirty and decoded lines, parity, program stream
``reset_control``   each domain           reset synchronizers, port closing, reset sequencing
==================  ====================  ===========================================================

2 Number formats
================

The decoder's numbers are listed in the next table. Every add and subtract
saturates to the range given.

===================  =====  ===============================  ============================================
Quantity             Bits   Range                            Notes
===================  =====  ===============================  ============================================
channel LLR          3      -4 to +3                         two's complement, positive favours bit 0
APP value            6      -31 to +31                       loaded as ``4 x LLR``
variable-to-check Q  6      -31 to +31                       ``sat(APP - R)``
magnitude ``|Q|``    5      0 to 31
min1, min2           5      0 to 31                          per lane and layer
min1 index           7      0 to 67                          position of min1 in the layer
check message R      6      -31 to +31                       ``sign x max(m - offset, 0)``
offset               2      0 to 3                           from the configuration packet
iteration cap        4      1 to 15                          from the configuration packet
===================  =====  ===============================  ============================================

The hard decision of a value is 1 when it is negative and 0 otherwise.

3 Code
======

3.1 Structure
-------------

The code is quasi-cyclic with circulant size 64. The parity-check matrix H has
8 layers of 64 rows and 136 block columns. Every block column holds exactly 4
circulants, in 4 distinct layers, and every layer holds exactly 68. A
circulant is a cyclic shift ``s`` from 0 to 63. Row ``i`` of the circulant at
layer ``l`` and block column ``c`` checks bit ``(i + s) mod 64`` of block
column ``c``.

The rotation ``ROT(v, s)`` of a 64-bit vector is the vector whose bit ``i`` is
bit ``(i + s) mod 64`` of ``v``. The syndrome of layer ``l`` is the XOR of
``ROT(x_c, s)`` over the layer's circulants, where ``x_c`` is block column
``c`` of the codeword. A codeword is valid when all eight layer syndromes are
zero.

The base matrix and shifts are chosen by the reference model and are given in
the generated package ``ldpc_code_pkg``. The model checks that:

- the lifted H has girth 6 or more, so for every pair of layers the shift
  differences of the block columns that they share are distinct modulo 64;
- the parity part H_p (block columns 128 to 135) has rank 511 over GF(2).

Because every bit column of H has weight 4, the 512 rows of H sum to zero and
H_p cannot have full rank. Rank 511 leaves one parity bit free, and that bit
(named ``FREE_PARITY_BIT`` in the package, as a bit index 0 to 511 into the
parity columns) is always 0.

3.2 Generated package
---------------------

``ldpc_code_pkg`` holds flat packed constants, indexed by part-select. The
generator is ``model/gen_code_pkg.py`` and the file says that it is generated.

===========================  =============================  ==========================================
Constant                     Element                        Index
===========================  =============================  ==========================================
``LAYER_COLUMN``             8 bits, block column           ``(l * 68 + p) * 8``, ``p`` ascending column
``LAYER_SHIFT``              6 bits, shift                  ``(l * 68 + p) * 6``
``COLUMN_LAYER``             3 bits, layer                  ``(c * 4 + k) * 3``, ``k`` ascending layer
``COLUMN_SHIFT``             6 bits, shift                  ``(c * 4 + k) * 6``
``COLUMN_POSITION``          7 bits, position ``p``         ``(c * 4 + k) * 7``
``ENCODER_STEPS``            integer, program length
``ENCODER_PROGRAM``          16 bits, one step              ``n * 16``
``ENCODER_DENSE``            64 bits, row of D              ``i * 64``
``ENCODER_PARITY_REGISTER``  4 bits, register of column     ``j * 4`` for parity column ``128 + j``
``FREE_PARITY_BIT``          integer
===========================  =============================  ==========================================

3.3 Encoding
------------

The encoder forms the eight layer syndromes ``S[0..7]`` of the data columns
alone, with the parity taken as zero. It then runs a fixed program of steps
on nine 64-bit registers ``E[0..8]``. ``E[0..7]`` start as ``S[0..7]`` and
``E[8]`` as zero. A step is 16 bits: ``[15:14]`` operation, ``[13:10]``
destination ``d``, ``[9:6]`` source ``r``, ``[5:0]`` rotation ``s``.

=========  ==============================  ==========================================
Operation  Effect                          Use
=========  ==============================  ==========================================
0          ``E[d] = E[d] ^ ROT(E[r], s)``  elimination and back substitution
1          ``E[d] = ROT(E[r], s)``         normalising a pivot, moving a value
2          ``E[d] = D x E[r]``             the dense step
=========  ==============================  ==========================================

``D`` is the 64 x 64 matrix in ``ENCODER_DENSE``, so bit ``i`` of ``D x v`` is
the parity of ``ENCODER_DENSE[i] & v``. After the last step, parity block
column ``128 + j`` is ``E[ENCODER_PARITY_REGISTER[j]]``. The program is block
Gaussian elimination over the circulant ring with single-circulant pivots,
one 64 x 64 step for the singular remainder, and back substitution. The model
builds it and checks it on random data against H.

4 Decoder
=========

4.1 Algorithm
-------------

Each codeword is decoded alone in one of two slots. The APP values of a slot
start as ``4 x LLR``. One iteration visits layers 0 to 7 in order. In layer
``l``, for each of its 68 circulants in position order ``p`` and for each lane
``i`` (0 to 63), with ``v`` the APP value of bit ``(i + s) mod 64`` of block
column ``c``:

1. ``R_old`` is the lane's check message for this circulant from the previous
   iteration, or 0 in the first iteration.
2. ``Q = sat(v - R_old)``.
3. The lane's minima are updated in position order, starting from
   ``min1 = min2 = 31`` and index 0: if ``|Q| < min1`` then ``min2 = min1``,
   ``min1 = |Q|`` and the index is ``p``; else if ``|Q| < min2`` then
   ``min2 = |Q|``. The lane's sign parity is the XOR of the hard decisions of
   its 68 Q values.

When all 68 are seen, the new check message of position ``p`` in lane ``i``
has magnitude ``max(m - offset, 0)``, where ``m`` is min2 at the min1 index
and min1 elsewhere, and sign equal to the parity XOR the hard decision of Q.
The APP value becomes ``sat(Q + R_new)``.

An iteration ends after layer 7. The codeword has converged when the
syndrome of the hard decisions of all 136 block columns is zero, and the
iteration count is then the number of iterations run. A codeword that has not
converged after ``cap`` iterations has failed. At least one iteration is
always run.

4.2 Storage
-----------

A slot keeps its APP values in three 256x128 macros (384 bits a block column,
one word a block column). Check messages are kept compressed. Each circulant
has a 64-bit sign word (the signs of R in the 64 lanes), and each layer has
min1, min2 and the min1 index of each lane, 17 bits a lane or 17 words of 64
bits a layer (word ``w`` holds bit ``w`` of the 64 lanes' records
``{index, min2, min1}``). A slot's three 256x64 macros hold them: the signs of
layer ``l`` in macro ``l mod 3``, and the minima of layers 0 to 7 in macros 2,
2, 0, 1, 2, 0, 1, 2. The macros then hold 238, 238 and 204 words, and no
window prefetches or writes minima in the macro that holds its own signs.

The six two-port 128x64 macros hold the Q values of the layer in flight (384
bits a column) as a circular buffer of 128 words shared by both slots.

4.3 Schedule
------------

A layer window of a slot has two phases. Phase 1 reads the layer's 68 block
columns, one a cycle, through the 384-bit cyclic shifter, subtracts the old
check message, writes Q and updates the minima of every lane, a one-cycle
loop. Phase 2 reads Q back, forms the new check message with the offset, adds
it and writes the APP values. The two slots alternate windows of W cycles, so
that a slot's phase 2 runs during the other slot's window. Each APP and sign
macro is then read in its slot's own phase 1 and written in its phase 2, and
a single port serves. The minima of the next layer are prefetched during the
current window of the same slot.

Let L be the cycles from issuing a block column's APP read to the cycle in
which the layer's minima are committed, and P the cycles from issuing a Q
read to writing that column's APP values. Phase 1 reads in cycles 0 to 67,
phase 2 writes in cycles ``68 + L + P`` to ``135 + L + P``, and the slot reads
again at cycle ``2W``, so ``2W >= 136 + L + P``. The design aims at L of 6
or fewer and P of 2 or fewer, so that W is 72.

The syndrome is folded during phase 2. The last write of each block column in
an iteration (its write in the last of its four layers) is rotated to each of
the column's four layers and XORed into that layer's syndrome, so the full
syndrome is known at the end of the iteration without another pass.

When a codeword stops, its slot turns over: the data decisions (128 block
columns) are unloaded to the merged-page macro, and the next staged codeword
is loaded. A slot returns in its own half of the window frame, so a turnover
is counted in whole frames of 2W.

4.4 Page budget
---------------

The cycles per page at three iterations are derived in the next table.

============================================================  ==========
Item                                                          Cycles
============================================================  ==========
layers per codeword, 3 iterations of 8                        24
one layer of one slot, 2W                                     144
slot turnover T, unload 128 and load 136, in whole frames      288
one codeword per slot, 24 x 144 + T                           3,744
one page, two codewords per slot, 2 x 3,744                   7,488
requirement                                                   7,600
============================================================  ==========

The margin is 112 cycles (1.5%). Each cycle added to W costs 104 cycles a
page, so W = 73 (7,592 cycles) still meets the requirement and W = 74
(7,696) does not. The encoder and the program stream overlap the next
page's decoding. LLR input at full rate takes 5,440 ns a page.

5 Memories
==========

All 23 macros are the kit's abstract views (LEF and a typical-only Liberty,
no GDS). Every macro is clocked by ``clk_core`` and sits behind a wrapper. The
wrappers are listed in the next table.

======================  ======================  =======================================
Wrapper                 Macro                   Ports (all on ``clk_core``)
======================  ======================  =======================================
``sram_sp_256x128``     ``fakeram_256x128``     ``read``, ``write``, ``address[7:0]``,
                                                ``write_data[127:0]``, ``read_data``
``sram_sp_256x64``      ``fakeram_256x64``      as above, 64 bits
``sram_tp_128x64``      ``fakeregfile_128x64``  ``read_enable``, ``read_address[6:0]``,
                                                ``read_data[63:0]``, ``write_enable``,
                                                ``write_address[6:0]``, ``write_data[63:0]``
======================  ======================  =======================================

Read data is valid only in the cycle after the read, because the kit
model drives it unknown in any cycle without an access. A write replaces the
whole word. Reads and writes of a single-port
wrapper come from separate strobes, and the wrapper asserts that no cycle
has both. The write mask of the two-port
macro is tied to all ones. The simulation model of ``fakeregfile_128x64`` is
the project's own, because the kit's has the wrong ports.

The macros are listed in the next table with their instance paths.

==================================  ==================  =====  ==================================================
Instance                            Wrapper             Count  Use
==================================  ==================  =====  ==================================================
``u_decoder.u_app_a{0,1,2}``        sram_sp_256x128     3      APP values, slot A
``u_decoder.u_app_b{0,1,2}``        sram_sp_256x128     3      APP values, slot B
``u_decoder.u_check_a{0,1,2}``      sram_sp_256x64      3      signs and minima, slot A
``u_decoder.u_check_b{0,1,2}``      sram_sp_256x64      3      signs and minima, slot B
``u_decoder.u_q{0..5}``             sram_tp_128x64      6      Q circular buffer
``u_loader.u_stage{0,1}``           sram_sp_256x128     2      LLR staging, half-columns (lanes 0-31, 32-63)
``u_ingress.u_dirty{0,1}``          sram_sp_256x128     2      dirty lines, one page per tracker entry
``u_tracker.u_merged``              sram_sp_256x128     1      decoded data of one page, four regions
==================================  ==================  =====  ==================================================

The macro itself is the instance ``u_macro`` inside each wrapper.

LLR staging packs each codeword over both macros. Block column ``c`` has two
halves of 32 LLRs (96 bits): lanes 0 to 31 in macro 0 and lanes 32 to 63 in
macro 1. Four half-columns (``4g`` to ``4g+3``, 384 bits, LLR ``j`` of a half
at bits ``3j+2:3j`` of its 96) fill three words ``3g`` to ``3g+2`` in order,
so a codeword takes 102 words in each macro. Staging buffer 0 starts at word 0
and buffer 1 at word 128.

A dirty buffer and the merged-page macro are both addressed by page word
(0 to 255). Page word ``a`` holds page bytes ``16a`` to ``16a+15``, so line
``L`` is words ``4L`` to ``4L+3`` and codeword ``k`` is words ``64k`` to
``64k+63``. Region ``k`` of the merged-page macro is words ``64k`` to
``64k+63``.

6 Units and their signals
=========================

6.1 Conventions
---------------

Every signal below is on ``clk_core`` unless it says otherwise. A pulse is
high for one cycle. ``entry`` is a tracker entry (0 or 1), and a request's
dirty buffer is the one of its entry. Resets inside the block are active high
and synchronous (``reset`` in each unit, one per clock domain).

6.2 Ingress to tracker
----------------------

=========================  =====  ===  =====================================================
Signal                     Width  Dir  Meaning
=========================  =====  ===  =====================================================
``header_valid``           1      out  a request header is at the head of the stream FIFO
``header_ready``           1      in   the tracker takes it into ``header_entry``
``header_entry``           1      in   free entry that takes the header
``header_tag``             16     out  page tag
``header_mask``            64     out  dirty-line mask
``header_cap``             4      out  iteration cap in force for this request
``header_offset``          2      out  offset in force for this request
``packet_end_valid``       1      out  pulse: the request's packet has ended
``packet_end_entry``       1      out  its entry
``packet_end_bad``         1      out  the request is malformed
``owed_valid``             1      out  pulse: a request header was accepted at ``fab_in``
``owed_tag``               16     out  its tag
``owed_retire``            1      in   pulse: a request stopped being owed
=========================  =====  ===  =====================================================

Headers and owed tags reach the core in the same order. The k-th header
taken by the tracker belongs to the k-th owed tag, and the tracker takes a
header only once its owed tag has arrived, because the two cross in separate
FIFOs. ``owed_valid`` is never
refused, because the credit at ``fab_in`` keeps eight or fewer owed. Dirty
lines are written into the dirty buffer of the header's entry by the ingress,
and ``packet_end_valid`` follows the last write.

6.3 Loader to tracker
---------------------

=========================  =====  ===  =====================================================
Signal                     Width  Dir  Meaning
=========================  =====  ===  =====================================================
``page_query_valid``       1      out  a page start waits, held until the reply
``page_query_tag``         16     out  its tag
``page_query_probe``       1      out  the query is a probe (see below)
``page_reply_valid``       1      in   pulse: the answer to the query
``page_reply_load``        1      in   1: load into ``page_reply_entry``; 0: drain
``page_reply_owed``        1      in   answer to a probe: a younger request owes the tag
``page_reply_entry``       1      in   entry of the page
``page_end_valid``         1      out  pulse: the loader has finished with a loading page
``page_end_entry``         1      out  its entry
``page_end_abort``         1      out  the page broke off (``LLR_ABORT``)
``entry_abort``            2      in   level: the page of this entry has failed
=========================  =====  ===  =====================================================

When ``entry_abort`` rises for the page that is loading, the loader drops the
rest of that page and reports ``page_end_valid`` with ``page_end_abort`` at 0.

A page start that ``rst_llr_n`` flushes during its query still gets its
reply. When that reply is a load, the loader keeps the entry and waits for
the page to be sent again from codeword 0. While it waits, a first beat of
codeword 0 with its own tag loads, and one with another tag is sent as a
probe. The tracker answers a probe from the owed list without changing it,
because the waiting request has already left the list. With
``page_reply_owed`` at 0 no owed request has the tag, so the beat is drained
and the entry keeps waiting. With ``page_reply_owed`` at 1 a younger request
owes the tag, so the loader ends the waiting entry with ``page_end_abort``
(``LLR_ABORT``) and then judges the beat afresh with a normal query. A probe
that a second flush overtakes returns the loader to waiting.

6.4 Loader to decoder
---------------------

=========================  =====  ===  =====================================================
Signal                     Width  Dir  Meaning
=========================  =====  ===  =====================================================
``stage_valid``            2      out  staging buffer holds a whole codeword
``stage_entry``            2      out  entry of each buffer's codeword
``stage_codeword``         4      out  codeword index of each buffer, 2 bits each
``stage_release``          2      in   pulse: the decoder is done with the buffer
``stage_read``             1      in   read both staging macros
``stage_address``          8      in   word address (buffer 0 at 0, buffer 1 at 128)
``stage_data``             256    out  ``[127:0]`` macro 0, ``[255:128]`` macro 1
=========================  =====  ===  =====================================================

Buffers fill in turn (0, 1, 0, ...) and the decoder takes them in the same
turn. ``stage_data`` is valid in the cycle after ``stage_read``. The decoder's
reads take priority over the loader's writes. A staged codeword whose entry
is aborted is released by the decoder without being decoded.

6.5 Decoder to tracker
----------------------

============================  =====  ===  =====================================================
Signal                        Width  Dir  Meaning
============================  =====  ===  =====================================================
``entry_cap``                 8      in   cap of each entry, 4 bits each
``entry_offset``              4      in   offset of each entry, 2 bits each
``entry_abort``               2      in   level: stop codewords of this entry
``entry_busy``                2      out  a slot holds a codeword of this entry
``region_valid``              4      in   region ``k`` is released to an entry
``region_entry``              4      in   that entry, one bit a region
``merge_write_valid``         1      out  unload write
``merge_write_ready``         1      in   the tracker takes the write this cycle
``merge_write_address``       8      out  page word
``merge_write_data``          128    out  decisions of block columns ``2w`` and ``2w+1``
``codeword_done_valid``       1      out  pulse: a codeword has ended
``codeword_done_entry``       1      out  its entry
``codeword_done_index``       2      out  its codeword index
``codeword_done_ok``          1      out  1: converged and unloaded; 0: reached the cap
``codeword_done_iterations``  4      out  iterations run
============================  =====  ===  =====================================================

A slot unloads codeword ``k`` of entry ``e`` only while ``region_valid[k]``
is set and ``region_entry[k]`` is ``e``, and holds its decisions until then.
A codeword stopped by ``entry_abort`` stops at its next window boundary and
reports nothing.

6.6 Tracker to encoder
----------------------

=========================  =====  ===  =====================================================
Signal                     Width  Dir  Meaning
=========================  =====  ===  =====================================================
``encode_valid``           1      out  a page is ready to program
``encode_ready``           1      in   the encoder starts it
``encode_entry``           1      out  its entry
``encode_tag``             16     out  its tag
``encode_mask``            64     out  its dirty-line mask
``merge_read_valid``       1      in   read of the merged-page macro
``merge_read_ready``       1      out  the read is taken this cycle
``merge_read_address``     8      in   page word
``merge_read_data``        128    out  valid in the cycle after the read is taken
``region_done_valid``      1      in   pulse: the encoder's last read of a region
``region_done_index``      2      in   that region
``page_done_valid``        1      in   pulse: the page's last beat was accepted on ``prg``
=========================  =====  ===  =====================================================

The merged-page macro has one port. Unload writes go first, and a read waits
while a write is taken.

6.7 Encoder to ingress
----------------------

=========================  =====  ===  =====================================================
Signal                     Width  Dir  Meaning
=========================  =====  ===  =====================================================
``dirty_read``             1      in   read a dirty buffer
``dirty_buffer``           1      in   which buffer
``dirty_address``          8      in   page word
``dirty_data``             128    out  valid in the cycle after the read
=========================  =====  ===  =====================================================

The encoder reads a dirty buffer only once its packet has ended, and the
ingress writes only into a buffer whose packet has not ended, so the two
never meet on one macro.

6.8 Tracker rules
-----------------

An entry is taken when a header is taken and freed when its completion has
been queued, its packet has ended, no slot holds a codeword of it
(``entry_busy``), no staged codeword of it is left, and the loader is not
loading it. Region ``k`` is released to the oldest entry that still needs
it, and taken back after that entry's ``region_done`` for ``k`` or when the
entry fails. A page goes to the encoder when its four codewords are
unloaded and its packet has ended good. The owed list holds eight tags in
request order, each marked waiting, in an entry, or malformed, and is
answered as the Interface, section 6.1, states.

The tracker takes a header only once its owed tag has arrived, and binds it
to the oldest owed tag that has no header yet. A request judged lost before
its header reaches the tracker is counted, and its header then takes an
entry that fails with ``NO_LLR`` at once. A query is answered one step every
two cycles (compare, then decide), and an entry counts as loading from the
cycle of the decision, so it cannot be freed before the loader sees the
reply. A region is released to the oldest allocated entry that has not
failed and still needs it. A region taken from a failed entry stays held
until no slot of that entry can still write it. ``region_done`` is given in
the cycle in which the encoder's last read of the region is taken.

6.9 Protocol models
-------------------

The ordering and ownership rules were model-checked in Murphi before the
tracker was written (``make model``, package ``rumur``). The message model
covers requests, owed tags, LLR pages (lost, broken off, or with an unknown
tag), program streams and completions, with two entries, two dirty buffers,
two staging buffers, two slots, two regions and an owed list of three, and
resets of either kind at any point. The pipeline model steps the tracker one
cycle at a time with its query and release stages, and the single-port
merged-page macro. Both check ownership, data, order and deadlock. Their
results are listed in the next table.

======================  ============  ===========  ======
Model                   States        Rules fired  Time
======================  ============  ===========  ======
``rmw_messages.m``      14,126,512    65,803,188   251 s
``tracker_pipeline.m``  2,843,788     8,987,532    32 s
======================  ============  ===========  ======

The models found seven faults, each now ruled out by the rules above or by
the Interface: a header bound to the wrong request after a lost page, a page
drained before its owed tag arrived, a stale page after a reset, staging
buffers taken out of turn after broken pages (the loader now turns only at
the end of a codeword), a page loaded into an entry freed in the same cycle,
a region released to an entry failing in the same cycle, and a region reused
before its last read was taken. The models leave out data values,
configuration, crossing delays other than the owed tags, and more than one
reset of each kind in a run. Hyalite-RMW Protocol Models, section 5, gives
each case step by step.

Each of the seven cases has a named check in a directed testbench run, as
the next table shows.

===================================================  ==========================  ==================================
Case                                                 Run                         Check
===================================================  ==========================  ==================================
Header bound to the wrong request after a lost page  ``review_architecture``     ``lost_page_full_tracker``
Page drained before its owed tag arrived             ``review_architecture``     ``header_tag_phases``
Stale page after a reset                             ``review_architecture``     ``stale_page_withheld``
Staging buffers out of turn after broken pages       ``protocol_models``         ``staging_turn_broken_pages``
Page loaded into an entry freed in the same cycle    ``protocol_models``         ``bad_end_at_page_query``
Region released to an entry failing that cycle       ``protocol_models``         ``bad_end_at_region_release``
Region reused before its last read was taken         ``protocol_models``         ``region_done_under_unload``
===================================================  ==========================  ==================================

7 Clocks, resets and test
=========================

7.1 Clocks
----------

The clocks are listed in the next table. Uncertainty is the margin that
the constraints carry for each check.

=============  ==========  =====================================  =========  ========
Clock          Period      Runs                                   Setup      Hold
=============  ==========  =====================================  =========  ========
``clk_core``   1.0 ns      decoder, tracker, encoder, program     30 ps      10 ps
``clk_fab``    1.25 ns     fabric stream, completions             30 ps      10 ps
``clk_llr``    2.5 ns      LLR stream                             60 ps      10 ps
``clk_scan``   10 ns       every domain in shift mode             100 ps     10 ps
=============  ==========  =====================================  =========  ========

The three functional clocks are asynchronous to one another. Each crossing
goes through a wrapper: ``async_fifo`` (Gray-coded pointers) for the fabric
stream, the owed tags, the owed credit and the completions between clk_fab
and clk_core and for the LLR beats from clk_llr, and ``sync_bit`` (two flops)
for single bits. Each domain has ``clock_gate`` instances (the kit's ICG) on
its large register banks, and no domain is gated as a whole. In shift mode
``test_mode`` selects ``clk_scan`` at the root of each domain through a
``clock_mux`` wrapper, and ``scan_en`` drives the test enable of every clock
gate. Scan chains stay inside one domain (section 7.3), but the crossings'
data paths still meet ``clk_scan`` on both sides in shift mode, because the
scan flop's Liberty keeps a D-pin check that scan enable does not turn off.

7.2 Reset sequence
------------------

Each domain has a ``reset_control``. It synchronizes every reset pin that
acts in its domain with its own ``sync_bit``. When any of them is seen low,
the domain's ports close at the next edge, and the domain's internal reset
is asserted a fixed number of cycles later, long enough for every port that
the same pin closes in any domain to have closed. The internal reset is held
for at least 4 cycles and until every pin is seen high again. A port opens
only when every domain behind it is ready, which it learns through
``sync_bit``.

The internal resets are listed in the next table.

=========  ===========================  =======================  ==========================
Domain     Pins that reset it           Assertion after seen     Reset asserted after fall
=========  ===========================  =======================  ==========================
core       rst_core_n, rst_fab_n        12 cycles                15 ns or less
fabric     rst_core_n, rst_fab_n        10 cycles                16.25 ns or less
LLR        all three                    2 cycles                 12.5 ns or less
=========  ===========================  =======================  ==========================

A pin is seen within three cycles (two synchronizer stages and one of
sampling). The sequence is a shift register of the seen pin, so it needs no
reset of its own and is defined at power-up once a pin has been low. The
write side of the LLR FIFO takes the LLR reset one clk_llr cycle late. The last port that a pin closes is ``llr_tready``, within 10 ns
(four cycles of clk_llr), so every port is closed before any internal reset.
``rst_llr_n`` also flushes the core side of the LLR FIFO. The core stops
reading that FIFO as soon as it sees the LLR port closing, which is at least
one clk_llr cycle before the write pointer is reset, so no stale beat is read
while the pointers jump. ``llr_tready`` opens only after the flush has
ended.

``llr_tready`` is also the last port to open. After the last pin rises, the
LLR domain sees it in two or three clk_llr edges, and its sequence takes
seven more until its ready rises. That ready reaches ``flush_done`` through
a ``sync_bit`` and a register in two to four clk_core cycles, ``flush_done``
comes back through a ``sync_bit`` in two or three clk_llr edges, and the
input skid buffer's ready flop takes one more edge. With one lost sample at
each of the three synchronizers this is 15 clk_llr cycles, or 37.5 ns, the
reopen time of section 9.3 of the Interface.

7.3 Scan
--------

Every flop is on one of 16 scan chains, and each chain stays in one clock
domain, so no lockup latch is needed. The chains are inserted after
synthesis: scan flops replace plain flops after the floorplan, and the chains
are stitched by location after global placement. ASAP7's scan flop has only
an inverted output, so a chain inverts at every stage. No chain ends on the
first stage of a synchronizer.

Once the clock tree is built, each chain keeps its flops, its first and its
last flop, and is stitched again cluster by cluster, a cluster being the
flops of one leaf net or clock gate. The chain goes on to the nearest
remaining cluster that is clocked no more than 5 ps later than the one it
leaves, or else to the latest remaining cluster, and inside a cluster to the
nearest flop. A link then needs a hold delay cell only where its capture flop
is clocked more than 5 ps after its launch flop, because clock to QN at FF
(about 30 ps) covers the SI hold time, the uncertainty and the repair margin.

7.4 Clock trees
---------------

Each domain's tree starts at its clock mux, an SLVT AO22x2 placed near the
functional clock port, and a BUFx24 (SLVT) beside the mux drives the trunk
to the tree's first buffer near the middle of the domain. The tree below is
built by the tree builder on that single net, with SLVT BUFx12 buffers and
every clock gate taken as a sink. The mux and the trunk buffer draw the
largest current of the block, so they stand at least 6 um from the core edge
and from every macro, in rows that the M5 straps cross on both sides. Clock gates with more than 24 registers, or
whose registers spread over more than 30 um (width plus height), are cloned
by location, so that gating happens near the leaves, and each gate is hung
higher in the tree by about its own delay. A gate that drives other gates has
its gate loads split apart from its registers, at most five gates to a copy,
and is split after the gates below it. A tree net takes moved gates, and
clusters moved by the balance, only while it has fewer than 16 loads, about
the tree builder's own leaf fanout. Every gate is an SLVT ICGx4.

A branch is a leaf buffer, or the topmost clock gate fed by a buffer. A gate
behind another gate keeps its clock pin, because that pin carries the upper
gate's enable. Before the cluster balance, any branch whose latest register
lands more than 10 ps after its domain's median gets a feed buffer of its
own (an SLVT BUFx12) beside the driver of an earlier upper net of the same
tree within 120 um. A source net is reached from the domain's trunk through
buffers only and drives no register, so no gate output is ever a source.
The feed is picked so that the latest register lands on the median, in up to
three rounds on the measured delay, and a pick that would not land at least
4 ps nearer than the branch already is, is not made. A net takes feed
buffers while it has fewer than 20 loads, since a feed buffer adds about
1 fF and no wire. The cluster balance then delays the clusters that lie more
than 12 ps ahead of the median.

Every clock net above the registers (trunk, tree levels, gate feeds and
macro feeds) is routed with a non-default rule of double spacing on M2 to
M7, which lowers its coupling. The kit's width tables allow only 1x and 5x
widths on those layers, so no clock wire is widened. Register leaf nets keep
the default rule.

The insertion budget of ``clk_core`` is given in the next table, at SS with
the late derate, stage by stage. The measured column is from the routed
layout of run ``full_pass_second``, taken on the slowest branch of the tree
(clkbuf_leaf_192). The budget column is what each stage must meet for every
sink to arrive at 350 ps or less.

===========================================  ===============  ===========
Stage                                        Measured (ps)    Budget (ps)
===========================================  ===============  ===========
Port driver, clock mux                       77               55
Trunk buffer and trunk wire (110 um)         65               45
Register tree root buffer                    26               0
Tree levels 1 to 3                           104              95
Tree level 4 and its wire                    36               35
Leaf level wire (up to 100 um)               135              45
Leaf buffer or clock gate, and leaf wire     28               40
Total to the latest register                 471              315
===========================================  ===============  ===========

The trunk drives the tree directly, so the builder's own root buffer is
removed. The leaf level carried the largest miss: on a 98 um net routed as
192 um of M4 and M5 wire around the APP macro walls, which block M1 to M4,
the arrival rose by 87 ps from the tree stage to the routed layout. The
budget of that stage is not met by any change in this plan (design review,
section 5).

The whole domain is aimed at a window rather than a median. The earliest
cluster is delayed to within 12 ps of the median, and the median is set so
that the latest register, with the spread under its gate, still arrives at
350 ps or less. The program-port registers must arrive at 280 to 350 ps, to
match the sequencer's tree, and within 50 ps of the domain mean, which is
the sign-off's port-skew bar (5% of the period). With the domain inside the
window both hold without a branch of their own.

Each macro gets two buffers of its own: a feed buffer (SLVT BUFx12) beside
the driver of a register tree net within 200 um of its clock pin, reached
from the trunk through buffers only, and a pin buffer (SLVT BUFx24) at the
pin. Both clock pins of a two-port macro hang on one pin buffer. The feed buffer loads the tree net with
about 1.2 fF and no wire, and the pin buffer drives the 25 to 50 fF of the
macro's clock pin. The feed is the net whose arrival, with 50 ps for the
pair and 0.45 ps per um from the feed driver to the pin buffer, lands
nearest 60 ps ahead of the register mean at SS. Up to five rounds pick
again on the measured delay of each pair, and a macro within 10 ps of the
target keeps its feed. The offset is bounded at both corners. It must be
early enough at FF that the macro's nearest input meets its 50 ps of hold,
and no earlier at SS than its slowest input's setup allows. Tree delay at FF
is about 0.64 of that at SS, so an offset of 40 ps at SS leaves about 26 ps
at FF, which misses that hold by about 8 ps beside an early launching
cluster. The range is -80 to -40 ps at SS. Hold is met without buffers from
about -55 ps, so inputs of a macro between -55 and -40 ps get hold buffers.
Every offset is listed in the offset table with its slack at both corners.

The tree stage judges arrivals on placement estimates, with clock wires at
M5. On the routed layout of run ``release_1_0`` each ``clk_core`` cluster
arrived 30.1 ps earlier than its tree-stage estimate, with a standard
deviation of 6.2 ps and extremes of 8.2 and 44.3 ps (1,087 clusters). Most
of the spread is therefore set at the tree stage, and the scatter of the
shift widens it by about two standard deviations on each side once routed.
A tree stage without branch feeds meets the routed cap of 350 ps on
average when its latest register is at 372 ps or less by the estimate, and
with that scatter when it is at about 360 ps. With branch feeds the global
route's estimate rose 30 ps over the tree stage's, against 6 ps without
them, so the cap is judged on the global-route estimate, which followed the
routed layout at -36.0 ps with a standard deviation of 5.8 ps.

The global route assigns layers by their resistance. With the plain
assignment the trunk of the branch-feed tree went to M4 (20.3 ohm/um)
rather than M6 (11.9 ohm/um), and the stage's estimate put the ``clk_core``
registers at 352.3 to 405.0 ps; resistance-aware, at 316.3 to 361.1 ps
(record Route Layer Settings). On the tree of the release layout the
detailed router put every cluster 15.8 ps (standard deviation 5.6 ps)
earlier than the resistance-aware estimate. Routed from resistance-aware
guides (run ``full_pass_eighth``), the latest register came 9.5 ps and the
mean 13.6 ps earlier than the stage's own estimate (356.5 and 336.7 ps).
That is one layout, so no bound for the estimate is derived from it yet.

The arrivals are trimmed on the routed layout, before the swap stage repairs
hold. Every clock cell is SLVT, and a cell swapped to a slower flavour keeps
its outline and wires, so a leaf clock gate, a leaf buffer or a macro's pin
buffer can be made later without a new route. The steps are given in the
next table, measured on the global route of the tree of commit 90e100d (TT
with the slow extraction). A step at FF is about 0.4 of the step at SS,
against 0.64 for the tree's own delay.

==============  ============  =========  =========  =========
Cell            Step          SS (ps)    TT (ps)    FF (ps)
==============  ============  =========  =========  =========
ICGx4           SLVT to LVT   8.3        5.4        3.3
ICGx4           LVT to RVT    14.2       9.4        6.1
BUFx12          SLVT to LVT   5.7        3.6        2.2
BUFx12          LVT to RVT    9.4        6.1        4.0
BUFx24          SLVT to LVT   11.2       7.3        3.8
BUFx24          LVT to RVT    21.5       15.7       10.2
==============  ============  =========  =========  =========

Registers are trimmed first. A cell is slowed one step at a time while the
early arrival of any of its registers, with the 0.95 derate, lies more than
77 ps before the latest register's late arrival (the skew bar less 3 ps, in
the skew target's own measure), or while a program-port register's early
arrival is below 283 ps. A step is kept when no register's late arrival
passes the smaller of 347 ps and the latest register's, no program-port
register passes 347 ps, the slew at the cell's registers stays under 75 ps
at SS, worst setup at SS stays at zero or above (or no worse, were it
negative), and no slew or capacitance miss is added. The slew bar of the
sign-off is 60 ps at TT; on the routed layout of run ``full_pass_eighth``
the TT slew at a register clock pin was 0.66 to 0.77 of its SS slew (674
pins over 50 ps at SS), so 75 ps at SS is 60 ps at TT at a ratio of 0.8.
The trim starts only at cells whose every load is a register clock pin. A
cell that has no slower flavour left, or whose next step does not fit,
hands the rest of its need to the clock cell that drives it, when that cell
drives nothing else: then the same registers move and no others. A step
there is also kept only while the slew at each clock input between it and
the registers stays under 60 ps at SS. The feed buffers of the tree stage
drive one clock gate each, so the program-port gates, which reach RVT
first, go on at their feed buffers. Each macro pin buffer is then slowed
while its macro is clocked more than 77 ps ahead of the register mean that
results, and kept while it stays 43 ps or more ahead, the slew at the macro
clock pin stays under 60 ps at SS (the TT to SS ratio rose to 0.92 there)
and setup is kept as above. A pin buffer with no step left hands on to its
sole parent in the same way. The trim only delays, so it cannot meet the cap
where the tree misses it.

On the routed layout of run ``full_pass_eighth`` the trim took skew from
88.6 to 77.2 ps, the program-port registers from 261.3-336.8 to
283.4-343.9 ps and the macros from -94.5..-55.6 to -76.5..-57.4 ps, with
the latest register at 347.0 ps and setup at +28.1 ps, in 263 steps (run
``trim_closure``, record Trim Closure). The first trim, without the parent
steps and with a guard of 60 ps at SS, had stopped at 80.5 ps of skew and
279.4 ps at the port.

8 Floorplan
===========

The outline follows the requirement: 53% starting utilization (standard
cells of the scan-ready netlist and the macros, over the core, at floorplan)
in a rectangle of 1.2:1, wider than tall. The netlist at RTL freeze has
12,032 um2 of cells as scan flops and 21,348 um2 of macros, which sets the
outline below. The core height is a multiple of 2.16 um, so that macros
flush with the north edge stay on the M4 track grid, and the die adds a
2.16 um margin on each side. The outline is frozen with the RTL.

The frozen outline is given in the following table.

=====================  ===============  ===============  ==============
Outline                Width (um)       Height (um)      Area (um2)
=====================  ===============  ===============  ==============
Core                   274.752          228.960          62,907.2
Die                    279.072          233.280          65,101.9
=====================  ===============  ===============  ==============

The starting utilization is 53.06% and the core's aspect ratio 1.200.

The decoder sits in the middle with its lane field between two walls of
macros. Each wall is three columns, each an APP macro 0.48 um above its
slot's check macro (126.5 um tall without halos), standing on the south part
of the core. The gap keeps the APP macro's lowest pin wire clear of the
check macro below it. Slot
A's wall is west of the lanes with its inner column's pins facing east, slot
B's is east of them facing west, and each wall's two outer columns face each
other across a shared channel. The six Q macros form a row across the south
side of the lane field, in pairs with facing pins. The staging pair sits on
the west edge beside the LLR pins, with the loader between them. The dirty
buffers sit in the north band above slot B's wall, under the fabric pins,
with the ingress along the north edge. The merged-page macro and the encoder
sit at the middle of the east edge beside the program port and ``clk_core``.
Macros keep 2 um halos and pin channels of about 10 um, and touch the core
edge where they meet it.

The south wall's pin channels hold no rows, so logic fed by the check
macros' read pins must stand above the wall. The south-east corner east of
slot B's wall has no rows either: no pin faces it, and with rows there
placement drew the check macros' read multiplexer into it, at the far end
of the wall from half of its macros and 130 um from its registers. The
registers that drive the program port's outputs are placed beside their
pins, since the output budget leaves them about 220 ps after their clock.

9 Power
=======

Standard-cell rails run on M1 and M2, straps on M5, M6 and M7 at a 5.4 um
pitch through the core and over the macros, and a mesh on M8 and M9 carries
the block's supply pins. The macros take their M4 pins from M5 straps of
their own at half the core pitch. M7's straps join M6 to M8 with many cuts,
because the Q macro row on the south edge cannot be fed through the M5 to M8
stacks alone. Signals use M7 and below. Static IR drop is
3% a rail or less, with macro power of 2.0 mW per 256x128, 1.2 mW per 256x64
and 1.4 mW per two-port 128x64.
