Interface of henc
=================

The engine takes the match finder's token stream on the west edge and sends the coded meta-blocks on a 64-bit
stream on the east edge. Every meta-block crosses the token port twice: a counting pass, which only fills the
histograms, and a coding pass, which produces the output. This note gives everything that is seen at the ports,
with the outcome wherever two requests meet on one resource. The algorithms behind the output are in the plan
(section Algorithms).

Ports
-----

======================  =====  =====  =====  ==========  ============================================
Port                    Dir    Width  Edge   Clock       Use
======================  =====  =====  =====  ==========  ============================================
``clk_core``            in     1      west               core clock, 1.0 GHz
``tok_valid``           in     1      west   clk_core    token offered
``tok_ready``           out    1      west   clk_core    token accepted when both are high at an edge
``tok_data``            in     56     west   clk_core    token (see Tokens)
``clk_fabric``          in     1      east               fabric clock, 800 MHz, asynchronous to clk_core
``out_valid``           out    1      east   clk_fabric  output word offered
``out_ready``           in     1      east   clk_fabric  output word taken when both are high at an edge
``out_data``            out    64     east   clk_fabric  output word, first bit in bit 0
``out_last``            out    1      east   clk_fabric  last word of a meta-block
``out_bytes``           out    3      east   clk_fabric  valid bytes in the word, minus one
``out_status``          out    1      east   clk_fabric  the word is a status reply
``rst_core_n``          in     1      south  async       reset, active low
``rst_fabric_n``        in     1      south  async       reset, active low
``scan_en``             in     1      south  static      scan shift enable, 0 in functional mode
``test_mode``           in     1      south  static      test mode, 0 in functional mode
``scan_in``             in     16     south  shift       scan chain inputs
``scan_out``            out    16     south  shift       scan chain outputs
======================  =====  =====  =====  ==========  ============================================

Both streams use the usual valid/ready rule. Once ``tok_valid`` or ``out_valid`` is high it stays high with its
data unchanged until the transfer, except that ``out_valid`` falls at once when a reset is asserted.

Tokens
------

``tok_data[55]`` gives the pass (0 counting, 1 coding) and ``tok_data[54:52]`` the kind. Fields not listed are
ignored.

=====  ===================  ==========================================================================
Kind   Token                Fields
=====  ===================  ==========================================================================
0      literal              ``[13:8]`` context, ``[7:0]`` symbol
1      precoded field       ``[51:46]`` length L (0 to 46), ``[45:0]`` bits, bit 0 is sent first
2      configuration        ``[26:22]`` cluster limit (1 to 16), ``[21:0]`` merge threshold (16.6 fixed point, bits)
3      status request
4      meta-block end
5-7    reserved
=====  ===================  ==========================================================================

A pass is every token from the one after the previous end of the same pass kind up to and including its own end.
The match finder may send the counting pass of meta-block N+1 before the coding pass of N, and the tokens of the
two passes may interleave. It never sends the counting pass of N+2 before the coding pass of N has ended. A stream that breaks this rule can stall the port
until a reset, because the second histogram would wait for a code table that waits behind it.

What each token does:

==================  ==================================================  ==================================================
Token               Counting pass                                       Coding pass
==================  ==================================================  ==================================================
literal             counts the symbol in its context                    appends the symbol's code in its context's cluster
precoded field      dropped                                             appends its L bits
configuration       sets the pending limit and threshold                ignored
status request      ignored                                             sends a status reply (see Output)
meta-block end      closes the pass, latches the pending configuration  pads to a byte and sends the last word
==================  ==================================================  ==================================================

Configuration and status
------------------------

The pending configuration is held by the engine until a later configuration packet replaces it. The end of a
counting pass copies it into that meta-block, so a packet that arrives while an earlier meta-block clusters
never changes that one.

===============  ======  ============  ========================================================================
Field            Width   After reset   Meaning
===============  ======  ============  ========================================================================
cluster limit    5       16            clustering stops only with at most this many clusters
merge threshold  22      0             and with the cheapest remaining merge costing at least this (16.6 bits)
===============  ======  ============  ========================================================================

A status reply is one output word with ``out_status`` high, ``out_last`` low and ``out_bytes`` 7:

=========  ===================================================================================================
Bits       Field
=========  ===================================================================================================
``15:0``   meta-blocks whose coding pass has ended since reset, modulo 65,536
``20:16``  cluster count of the meta-block being coded
``24``     reserved kind seen
``25``     configuration with a limit of 0 or above 16 seen (the whole packet is ignored)
``26``     coding pass with no counted meta-block seen (the whole pass is dropped)
``27``     literal with no code seen (nothing is sent for it)
``28``     precoded field longer than 46 seen (nothing is sent for it)
``29``     counting pass of more than 65,535 literals seen (the later literals are not counted)
``32``     length-limited tree seen (respin only, reads 0 in the base)
``63:40``  count-to-build cycles of the meta-block being coded, saturating (a measurement, see below)
others     0
=========  ===================================================================================================

The error bits (24 to 29) are sticky until reset. Each is set by its token in port order, so a reply shows
exactly the tokens that were sent before its request.

In the respin, bit 32 is set when the header of a meta-block with a length-limited cluster (plan, section Tree
build) is written. The header comes before any reply of its coding pass, so every reply of that pass and of
later passes shows the bit, and no reply of an earlier pass does, even when the meta-block was built while an
earlier one was still being coded. Only a reset clears it. The base reads 0 there.

Bits 63:40 count clk_core cycles from the decode of the first token of the meta-block's counting pass (after any
wait for the histograms) to the end of its tree build. They depend on back-pressure, so the testbench reads them
as a measurement and the reference model leaves them out.

Output
------

Each meta-block's output starts in a new word. Bits fill each word from bit 0 up, and the first byte of the
meta-block is ``out_data[7:0]``. The coding pass produces, in order:

1. The header of the meta-block (see Header). It is complete before any bit or status reply of the pass.
2. For each token of the pass, its bits as listed under Tokens.
3. At the end, zero bits up to the next byte boundary. The word that holds the last bit goes out with
   ``out_last`` high and ``out_bytes`` set to its byte count minus one. A full word waits until a later bit or
   the end arrives, so ``out_last`` is always on a word with data.

The header takes 1 + 64 + 128 n ``clk_core`` cycles with the output free (one cycle when n is 0), and the tokens
then go at one a cycle.

A status request sends its reply after every data word whose 64 bits were written before the request and whose
next bit or end has also been written. After B bits of a meta-block, that is floor((B - 1) / 64) words, or none
for B = 0. The bits of the unfinished word follow the reply.

Header
------

The header is a bit field, written from its first field on, each field least significant bit first:

==================  ======================  ====================================================================
Field               Bits                    Content
==================  ======================  ====================================================================
cluster count n     5                       0 to 16
context map         4 for each of 64        cluster of context 0, 1, ... 63 (0 for a context with no literal);
                                            left out when n is 0
code lengths        4 for each of 256       for cluster 0 to n - 1 in turn, the code length of symbol 0 to 255
                    for each cluster        (0 means no code)
==================  ======================  ====================================================================

Codes are canonical, so the lengths define them (plan, section Tree build). A literal's code is sent with its
most significant bit first.

Protocol errors
---------------

A coding pass is opened, or dropped for want of a counted meta-block, by its first token, whatever its kind. In
a dropped pass only a reserved kind still sets its status bit. A configuration packet in a coding pass is
ignored completely, so a bad limit there sets nothing. Bits 15:0 of the status count only coding passes that
were not dropped. Bytes of a last word above ``out_bytes`` carry no meaning.

===============================================  ==============================================================
Case                                             Outcome
===============================================  ==============================================================
reserved kind, either pass                       dropped, status bit 24
configuration with limit 0 or above 16           whole packet ignored, status bit 25
coding pass with no counted meta-block waiting   every token of the pass dropped up to its end, status bit 26,
                                                 no header and no output
literal whose context had no literal in the      nothing sent, status bit 27
counting pass, or whose symbol has no code
precoded field with L above 46 in a coding pass  nothing sent, status bit 28
65,536th and later literal of a counting pass    not counted, status bit 29
meta-block with no literal                       legal: header of 5 zero bits, then its precoded fields
===============================================  ==============================================================

Ordering outcomes
-----------------

=========================================================  ===========================================================
Meeting                                                    Outcome
=========================================================  ===========================================================
counting pass N+1 against clustering and tree build of N   every token of pass N+1 (configuration, precoded field and
                                                           end included) waits in the block (the port takes at most
                                                           two of its tokens, and ``tok_ready`` then stays low) until
                                                           N's last cluster is gathered and the histograms are cleared
coding pass N against the build of N                       the pass's tokens wait in the block (the port takes at most
                                                           three that send output or set a status bit, ignored ones
                                                           pass on, and ``tok_ready`` then stays low) until N's code
                                                           table is complete; the header is never read early
tree build of N+2 against coding pass N (same code bank)   the build waits until coding pass N has made its last
                                                           table read
status request against coded output                        the reply follows exactly the words given above
configuration against a clustering in progress             applies from the meta-block whose counting pass holds it on,
                                                           never to one already clustering
a reset against a transfer in any cycle                    see Resets
order of status replies and data of different meta-blocks  port order; meta-blocks are coded one after the other
=========================================================  ===========================================================

Resets
------

``rst_core_n`` and ``rst_fabric_n`` are asserted asynchronously and released synchronously inside the engine.
Either one resets the whole engine, because the output FIFO's pointers and the packer's place in the stream must
restart together. A domain's reset is its own pin, taken at once, or the other pin, brought in through a
two-flop synchronizer.

* A reset pin must stay low for at least 4 cycles of ``clk_core`` and 4 cycles of ``clk_fabric``, with both
  clocks running (5 ns at the nominal clocks). Both pins may be low together, in any overlap.
* ``tok_ready`` is low whenever the core logic is in reset. It falls as soon as ``rst_core_n`` falls, and within
  3 ``clk_core`` cycles after ``rst_fabric_n`` falls. A token accepted before that belongs to the meta-block that
  the reset discards.
* ``out_valid`` is low whenever the fabric logic is in reset. It falls as soon as ``rst_fabric_n`` falls, and
  within 3 ``clk_fabric`` cycles after ``rst_core_n`` falls. A word whose transfer has not happened by then is
  lost with its meta-block.
* While the fabric logic is in reset and until the first word after it is offered, ``out_last``, ``out_bytes``
  and ``out_status`` read 0, from the first ``clk_fabric`` edge after ``rst_fabric_n`` falls, or the third after
  ``rst_core_n`` falls. ``out_data`` has no defined value then.
* After release the engine clears its histograms, and ``tok_ready`` stays low for that: it rises at most 259
  ``clk_core`` cycles after the later pin's release. The pending configuration, the error bits and the meta-block counter return to their reset values,
  both code tables are marked empty and the output FIFO is empty.
* A reset discards any meta-block that is counted, clustering, built or being coded. Both neighbours restart at a
  meta-block boundary: the match finder with a counting pass, the router with the first word of a new meta-block.
* With ``test_mode`` high, the reset synchronizers are bypassed and the pins reset the logic directly.

Timing at the ports
-------------------

=================  =============================================  ============================
Port group         Budget outside the block                       Reference
=================  =============================================  ============================
``tok_*`` inputs   400 ps after the clock                         clk_core, mean register arrival
``tok_ready``      450 ps before the next clock                   clk_core
``out_ready``      600 ps after the clock                         clk_fabric
``out_*`` outputs  550 ps before the next clock                   clk_fabric
reset pins         asynchronous, bounded at 1.0 ns                 -
scan pins          4.0 ns in and out at 10 ns                      shift mode
=================  =============================================  ============================

Revisions
---------

The block is delivered in two revisions. The base follows the host encoder's current release and the respin its
next one, which changes two rules:

* Equal minimum merge costs go to the later table entry. When several live clusters share the smallest
  best-partner cost in a round, the base takes the pair of the lowest such index and the respin the pair of the
  highest (plan, section Clustering). The surviving cluster is the lower index of the chosen pair in both.
* Status bit 32 is the sticky length-limit bit described under Configuration and status.

Ports, tokens, protocol errors, resets and port timing are the same in both. Every word of a stream is the same
in both revisions, bits 63:40 of replies aside, unless a round meets a tie that the two rules settle on different
pairs or a cluster is length-limited. The differences at the ports are:

==========================  =====================================================  ===============  ===============
Output                      When it differs                                        Base             Respin
==========================  =====================================================  ===============  ===============
every word of a meta-block  a round of its clustering has equal minimum costs,     lowest tied      highest tied
                            and the lowest and the highest of those indices name   index's pair     index's pair
                            different pairs. The cluster count, context map,       merges           merges
                            code lengths, literal codes, word count and the last
                            word's ``out_bytes`` can change, and so can the later
                            rounds and the stop.
bits 20:16 of its replies   as above, when the cluster count differs               n of the base    n of the respin
bit 32 of every reply       from the header of the first meta-block with a         0                1
                            length-limited cluster until the next reset
bits 63:40 of its replies   as in the first row                                    a measurement    a measurement
==========================  =====================================================  ===============  ===============

Two clusters that name each other as best partners give the same pair under both rules, so a tie between them
alone does not change the output.

No register gives the revision. A host or a testbench tells the two apart with a short stream at the start, after
a reset:

* A tie between different pairs. Four contexts get one literal each (symbol 0 in contexts 0 and 2, symbol 1 in
  contexts 1 and 3) under a cluster limit of 3. Every pair of equal symbols costs 0, so all four clusters tie.
  The base merges 2 into 0 and the respin 3 into 1, so the first output word of that meta-block is 0x40203 in
  the base and 0x24203 in the respin.
* A length-limited cluster. Seventeen symbols of one context with the Fibonacci counts 1, 1, 2, ..., 1597 need
  length 16 with a floor of 1, so the cluster is limited. A status request in its coding pass then reads bit 32
  as 0 in the base and 1 in the respin.

The reference model follows either revision, and a hand case or a bench run written for one revision fails on
the other wherever it meets one of the rows above.
