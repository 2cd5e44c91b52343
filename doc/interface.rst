.. ------------------------------------------------------------------------------
.. interface.rst
.. Ports, packets, completions and reset behaviour
.. ------------------------------------------------------------------------------

==========================
Hyalite-RMW Interface
==========================

1 Overview
==========

Hyalite-RMW merges the dirty 64 B lines of a 4 KiB flash page into the old
page, which it decodes from soft-read LLRs, and streams the re-encoded page to
the channel sequencer. This document gives everything that can be seen at the
ports. The numbers and rules here are the ones that the testbench checks.

Every stream follows AXI4-Stream. A beat transfers in a cycle in which
``tvalid`` and ``tready`` are both high. A sender never withdraws ``tvalid``
or changes the beat while ``tready`` is low, except that the block drops
``cpl_tvalid`` and ``prg_tvalid`` when a reset closes the port (section 9.2),
and the NAND read path withdraws the first beat of a page that is still
waiting when ``rst_core_n`` or ``rst_fab_n`` closes ``llr`` (section 9.1).
All reset pins are active low and asynchronous to every clock.

2 Ports
=======

The ports are listed in the next table by interface. Widths are in bits.

===================  =====  ===  =========  =====  ==================================================
Port                 Width  Dir  Clock      Edge   Meaning
===================  =====  ===  =========  =====  ==================================================
``clk_core``         1      in   .          east   core clock, 1.0 GHz
``rst_core_n``       1      in   async      east   core reset
``clk_fab``          1      in   .          north  fabric clock, 800 MHz
``rst_fab_n``        1      in   async      north  fabric reset
``clk_llr``          1      in   .          west   LLR clock, 400 MHz
``rst_llr_n``        1      in   async      west   LLR reset
``clk_scan``         1      in   .          south  scan shift clock, 100 MHz
``test_mode``        1      in   static     south  selects ``clk_scan`` for every domain
``scan_en``          1      in   clk_scan   south  scan shift enable
``scan_in``          16     in   clk_scan   south  scan chain inputs
``scan_out``         16     out  clk_scan   south  scan chain outputs
``fab_in_tdata``     256    in   clk_fab    north  fabric stream data
``fab_in_tuser``     1      in   clk_fab    north  first beat of a packet
``fab_in_tlast``     1      in   clk_fab    north  last beat of a packet
``fab_in_tvalid``    1      in   clk_fab    north  fabric stream valid
``fab_in_tready``    1      out  clk_fab    north  fabric stream ready
``cpl_tdata``        32     out  clk_fab    north  completion
``cpl_tvalid``       1      out  clk_fab    north  completion valid
``cpl_tready``       1      in   clk_fab    north  completion ready
``llr_tdata``        48     in   clk_llr    west   sixteen 3-bit LLRs
``llr_tuser``        19     in   clk_llr    west   page tag, codeword, first beat
``llr_tlast``        1      in   clk_llr    west   last beat of a codeword
``llr_tvalid``       1      in   clk_llr    west   LLR stream valid
``llr_tready``       1      out  clk_llr    west   LLR stream ready
``prg_tdata``        128    out  clk_core   east   program data
``prg_tuser``        18     out  clk_core   east   page tag and codeword
``prg_tlast``        1      out  clk_core   east   last beat of a codeword
``prg_tvalid``       1      out  clk_core   east   program stream valid
``prg_tready``       1      in   clk_core   east   program stream ready
===================  =====  ===  =========  =====  ==================================================

Every handshake output (``fab_in_tready``, ``cpl_tvalid``, ``llr_tready``,
``prg_tvalid``) and every data output is driven by a flip-flop.

3 Page and byte order
=====================

A page is 4,096 bytes in 64 lines of 64 bytes and four codewords of 1,024
bytes. Line ``L`` holds page bytes ``64L`` to ``64L+63``, and codeword ``k``
holds lines ``16k`` to ``16k+15``. Bit ``n`` of a codeword's data is bit
``n mod 8`` of its byte ``n/8``. Inside any bus, byte ``j`` of a beat sits on
bits ``8j+7`` to ``8j``.

A codeword has 8,704 bits in 136 block columns of 64 bits. Block columns 0 to
127 hold the data, so that data bit ``n`` is bit ``n mod 64`` of block column
``n/64``. Block columns 128 to 135 hold the parity.

4 Fabric stream
===============

4.1 Packets
-----------

A packet starts with a beat whose ``fab_in_tuser`` is 1 and ends with a beat
whose ``fab_in_tlast`` is 1. Its first beat is the header, and
``fab_in_tdata[7:0]`` gives its type. The header fields are listed in the next
table. Bits not listed are ignored.

========================  ====================  =========================================
Type                      Field                 Bits of ``fab_in_tdata``
========================  ====================  =========================================
``8'h01`` merge request   page tag              ``[31:16]``
``8'h01`` merge request   dirty-line mask       ``[127:64]``, bit ``L`` for line ``L``
``8'h02`` configuration   iteration cap         ``[35:32]``, 1 to 15
``8'h02`` configuration   min-sum offset        ``[41:40]``, 0 to 3
========================  ====================  =========================================

A merge request is followed by two beats for each dirty line, in ascending
line order. The first beat of a line carries its bytes 0 to 31 and the second
its bytes 32 to 63. ``fab_in_tlast`` is set on the last beat of the last line,
or on the header itself when the mask is zero.

A configuration packet is one beat. It applies to every merge request whose
header is accepted after it. A configuration packet with a cap of 0 or with
more than one beat is dropped and changes nothing. A packet of any other type
is dropped up to its last beat. After reset the cap is 8 and the offset is 1.

A beat with ``fab_in_tuser`` set always starts a new packet. A packet of
another kind that is still open at that beat is dropped (a configuration
packet without its last beat changes nothing). A beat with ``fab_in_tuser``
clear outside a packet is dropped.

4.2 Malformed requests
----------------------

A merge request is malformed when its ``fab_in_tlast`` comes on any beat other
than beat ``2 x popcount(mask)`` (counting the header as beat 0), or when a
beat with ``fab_in_tuser`` set arrives before that beat. In the second case
the new beat starts a new packet. Beats after the expected last beat of a
malformed request are dropped up to its ``fab_in_tlast`` or to the next beat
with ``fab_in_tuser`` set, whichever comes first.

A malformed request ends at the beat that makes it malformed (an early
``fab_in_tlast``, a beat with ``fab_in_tuser`` set, or beat
``2 x popcount(mask)`` without ``fab_in_tlast``). It completes with status
``MALFORMED`` from then on, without waiting for its LLR page, which is
drained when it comes. No data of it is programmed.

4.3 Request credit
------------------

At most eight merge requests may be owed an LLR page at once. While eight are
owed, ``fab_in_tready`` stays low for every beat, because a ready driven from
a flop cannot see whether the next beat is a header. A request stops being owed when its LLR page
starts to load, is drained, or is judged lost (section 6.3).

5 LLR stream
============

Each beat carries sixteen LLRs of one codeword. LLR ``j`` of a beat is
``llr_tdata[3j+2:3j]``, a two's complement value from -4 to +3. A positive
value favours bit 0. Beat ``n`` of a codeword (``n`` from 0 to 543) carries
codeword bits ``16n`` to ``16n+15``, with bit ``16n+j`` in LLR ``j``.

The user bits are listed in the next table.

==================  ==========================================
Bits of llr_tuser   Meaning
==================  ==========================================
``[15:0]``          page tag
``[17:16]``         codeword index, 0 to 3
``[18]``            first beat of a codeword
==================  ==========================================

A page is four codewords of 544 beats, in codeword order 0 to 3, with the
first-beat bit on beat 0 and ``llr_tlast`` on beat 543 of each. The NAND read
path delivers pages in the order in which their merge requests were accepted
at ``fab_in``, one page for every merge request, well formed or not. The
first beat of a page must not be offered until 20 ns after its header was
accepted at ``fab_in``, so that the request's tag has reached the owed list.

6 Page matching and ordering
============================

6.1 Matching
------------

Each accepted merge request joins the owed list in arrival order. The loader
waits for a beat that has the first-beat bit set and codeword index 0, and
drops every other beat while it waits. On such a beat with tag ``T``:

1. If no owed request has tag ``T``, the page is drained.
2. If the oldest owed request has another tag and has reached the merge
   tracker (or is malformed), it is judged lost (section 6.3) and the step
   is repeated. If it has not reached the merge tracker, ``llr_tready``
   stays low until it has.
3. If the oldest owed request has tag ``T`` and is malformed, the page is
   drained and the request stops being owed.
4. If the oldest owed request has tag ``T`` and has reached the merge tracker,
   the page loads into it.
5. Otherwise ``llr_tready`` stays low until that request reaches the merge
   tracker.

The merge tracker holds two pages. Requests behind them wait in the fabric
FIFO, and their LLR pages wait at steps 2 and 5, so a page is never drained
for a request that is merely queued. A request reaches the merge tracker only
after its tag has reached the owed list. While a page waits, its first beats
stay in the LLR FIFO, and ``llr_tready`` falls when that FIFO is full.

A page that loads must then arrive whole: codewords 0 to 3 in order, every
beat with the same tag, the right codeword index and first-beat bit, and
``llr_tlast`` exactly on beat 543. Any other beat ends the page with status
``LLR_ABORT``, and that beat is then judged afresh as in the waiting state. A
page that breaks on its own first beat (a first beat with ``llr_tlast`` set)
drops that beat instead.

6.2 Tag reuse
-------------

A tag may be sent again as soon as its completion has left. An LLR page is
matched to the oldest owed request with its tag, so the fabric must not reuse
a tag for another flash page until every LLR page requested under the tag has
been delivered, including each copy that the NAND read path sends again
after ``rst_llr_n`` (section 9.1).

6.3 Lost pages
--------------

A request judged lost completes with status ``NO_LLR``. Its data is never
programmed. A request whose page is lost and that has no younger request
whose page arrives is never completed, because the block has no timer.
Three lost pages in a row can stop the block for good, because the dirty
lines of the third request then fill the stream FIFO behind both tracker
entries and no younger request can enter.

6.4 Completion order
--------------------

Every merge request gets exactly one completion. Completions leave in the
order in which their pages end, which is not the request order. A good page
completes when the last beat of its last codeword is accepted on ``prg``. A
failed page completes as soon as the failure is known, before any later
program beat of another page if that page ends later.

7 Program stream
================

A page leaves as four codewords in index order, each of 68 beats. Beats 0 to
63 of codeword ``k`` carry its data bytes ``16b`` to ``16b+15`` (beat ``b``,
block columns ``2b`` and ``2b+1``). Beats 64 to 67 carry parity block columns
``128+2q`` (bits 63 to 0) and ``129+2q`` (bits 127 to 64) in beat ``64+q``.
``prg_tuser[15:0]`` is the page tag and ``prg_tuser[17:16]`` the codeword index
on every beat, and ``prg_tlast`` is set on beat 67.

Pages are programmed in the order in which their fourth codeword is decoded.
Only pages whose four codewords converged and whose request is well formed are
programmed.

The data of line ``L`` is the dirty line from the request when bit ``L`` of the
mask is set, else the decoded old data. Every programmed codeword satisfies
the parity-check matrix of the code (the Specification, section 3), with the
free parity bit at 0.

8 Completions
=============

A completion is one 32-bit beat, whose fields are listed in the next table.

==============  ==================================================
Bits            Field
==============  ==================================================
``[15:0]``      page tag
``[18:16]``     status
``[19]``        0
``[23:20]``     iterations
``[31:24]``     0
==============  ==================================================

The status codes are listed in the next table.

=====  =================  =====================================================  ============================
Code   Name               Meaning                                                Iterations field
=====  =================  =====================================================  ============================
0      ``OK``             page programmed                                        most taken by a codeword
1      ``UNCORRECTABLE``  a codeword reached the iteration cap                   the cap
2      ``MALFORMED``      the request broke the packet rules                     0
3      ``NO_LLR``         the LLR page was lost                                  0
4      ``LLR_ABORT``      the LLR page broke off or the LLR domain was reset     0
=====  =================  =====================================================  ============================

When a page fails for more than one reason, the first one that the merge
tracker sees is reported.

9 Resets
========

9.1 What each reset does
------------------------

``rst_core_n`` and ``rst_fab_n`` each reset the whole request state: the
fabric and core domains, the LLR side of the LLR FIFO, every FIFO between
them, and every page in flight. Completions not yet sent are lost and pages
partly programmed stop where they are, so the fabric must send again every
request that had no completion. A program stream cut by a reset is left
without ``prg_tlast``, and the sequencer must discard it.

``rst_llr_n`` alone resets the LLR domain and both sides of the LLR FIFO. A
page that was loading ends with status ``LLR_ABORT``. Requests that were
still owed a page stay owed.

The NAND read path must follow these resets as follows. After ``rst_core_n``
or ``rst_fab_n`` it must not start any page of a request accepted before the
reset (the rest of a page already started may still arrive, and is dropped).
After ``rst_llr_n`` alone it must send again, from codeword 0, every page
that it had begun and not finished when the pin fell, and every page of
which any beat was accepted from 100 ns before the pin fell until
``llr_tready`` closed, because beats held in the LLR FIFO are lost. A page
whose start was waiting for the merge tracker's answer when the reset came
stays with its request, and loads when it is sent again. While it waits, a
page whose tag no owed request has is drained, as in section 6.1, step 1. If
a younger request's page starts first, the request ends with ``LLR_ABORT``.
The NAND read path keeps its place in the page order across ``rst_llr_n``.
The fabric must not send again a request that ended with ``LLR_ABORT``
until the NAND read path has sent again every page that this rule asks of
it, because a copy sent later would load into the new request. The fabric
sender is taken to share ``rst_fab_n``.

9.2 Handshakes
--------------

When a reset pin falls, every port behind which that reset acts closes
(``tready`` or ``tvalid`` low) within four cycles of the port's own clock
(two synchronizer stages, the port flop and one cycle of sampling), from a
flip-flop. The logic behind is reset only after every such port has
closed, so no transfer is accepted into logic that is in reset. The ports
that each pin closes are listed in the next table.

=================  =============================================
Pin                Ports closed
=================  =============================================
``rst_core_n``     ``fab_in``, ``cpl``, ``llr``, ``prg``
``rst_fab_n``      ``fab_in``, ``cpl``, ``llr``, ``prg``
``rst_llr_n``      ``llr``
=================  =============================================

A port opens again only once every domain behind it is out of reset. It may
then accept a beat in its first cycle with ``tready`` high.

9.3 Minimum length
------------------

Each reset pin must stay low for at least 10 ns, with every clock running.
Once a reset has been seen, the block finishes its reset sequence even if the
pin rises early. The sequence takes at most 40 ns from the falling edge to the
last port closing and the logic being reset, and ports open again within
37.5 ns of the pin rising.
