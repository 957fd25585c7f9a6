Marina-CSUM interface
=====================

Marina-CSUM computes the ones'-complement checksum and the CRC32c digests of every frame on
the transmit and receive paths of a 400G SmartNIC. You send frames on two AXI4-Stream ports,
each beat carrying up to 64 bytes and the first beat carrying a 128-bit descriptor. For every
frame you get one checksum word and up to two digest words on the result stream of the same
port, in the order in which the frames arrived. You seed digest contexts, set the global
enables and read error counters through a 32-bit AXI4-Lite slave.

This page gives everything that is visible at the ports and registers. The plan describes how
the block is built, clocked and laid out.

Ports
-----

Every port is synchronous to ``clk`` except the AXI4-Lite ports, which are synchronous to
``s_axil_aclk``. The block drives ``s_axil_aclk`` itself, at half the ``clk`` frequency, and
your AXI4-Lite master must run on it.

======================================  =======  =====  ===========
Port                                    Dir      Width  Description
======================================  =======  =====  ===========
``clk``                                 in       1      Core clock, 941 ps
``rst_n``                               in       1      Core reset, active low, synchronous to ``clk``
``tx_axis_tdata``                       in       512    Byte lane i is ``tdata[8i+7:8i]``. Lane 0 is the first byte on the wire.
``tx_axis_tkeep``                       in       64     Contiguous ones from lane 0, all ones on every beat but the last
``tx_axis_tuser``                       in       128    Descriptor, sampled on the first beat of a frame and ignored on the others
``tx_axis_tlast``                       in       1      Last beat of the frame
``tx_axis_tvalid``                      in       1      Beat valid
``tx_axis_tready``                      out      1      Beat accepted when high together with ``tvalid``
``rx_axis_*``                                           The receive port, the same as ``tx_axis_*``
``tx_res_data``                         out      64     Result word
``tx_res_valid``                        out      1      Result word valid
``tx_res_ready``                        in       1      Result word taken when high together with ``valid``
``rx_res_*``                                            Results of the receive port, the same as ``tx_res_*``
``s_axil_aclk``                         out      1      AXI4-Lite clock, ``clk`` divided by 2
``s_axil_aresetn``                      in       1      AXI4-Lite reset, active low, synchronous to ``s_axil_aclk``
``s_axil_awaddr``, ``s_axil_araddr``    in       12     Byte address. Bits 1 and 0 are ignored.
``s_axil_awvalid``, ``s_axil_awready``  in, out  1      Write address handshake
``s_axil_wdata``                        in       32     Write data
``s_axil_wstrb``                        in       4      A register takes only the bytes whose strobe is 1
``s_axil_wvalid``, ``s_axil_wready``    in, out  1      Write data handshake
``s_axil_bresp``                        out      2      00 OKAY, 10 SLVERR
``s_axil_bvalid``, ``s_axil_bready``    out, in  1      Write response handshake
``s_axil_arvalid``, ``s_axil_arready``  in, out  1      Read address handshake
``s_axil_rdata``                        out      32     Read data
``s_axil_rresp``                        out      2      00 OKAY, 10 SLVERR
``s_axil_rvalid``, ``s_axil_rready``    out, in  1      Read data handshake
``scan_en``                             in       1      Scan shift enable and test enable of every clock gate. Hold it at 0 in operation.
``scan_mode``                           in       1      Test mode, in which ``clk`` also clocks the AXI4-Lite domain. Hold it at 0 in operation.
``scan_in``, ``scan_out``               in, out  20     Scan chains. Bits 3 to 0 are the top's, bits 7 to 4 belong to ``u_engine_0``, 11 to 8 to ``u_engine_1``, 15 to 12 to ``u_engine_2`` and 19 to 16 to ``u_engine_3``. The RTL ties ``scan_out`` to 0, and the flow stitches the chains after placement.
======================================  =======  =====  ===========

There are no ``AWPROT`` and ``ARPROT`` ports. The ready and valid outputs ``tx_axis_tready``,
``rx_axis_tready``, ``tx_res_valid`` and ``rx_res_valid`` come straight from registers that the
``rst_n`` port resets.

Ingress streams
---------------

A frame is 1 to 16,383 bytes long. Each beat carries 64 bytes except the last, which carries 1
to 64, and ``tkeep`` must be contiguous from lane 0, because the block counts the bytes of a beat
as a run of ones from lane 0. Other ``tkeep`` patterns and longer frames are not allowed. You may
hold ``tvalid`` high on every cycle. When ``tready`` is low the beat stays on the port until it is
accepted, as usual for AXI4-Stream.

Each port accepts a new frame in every cycle if the block has room. Frames that carry
``crc_close`` or ``crc_open`` (after the global enables) go to engine ``ctx_id[1:0]``, which owns
the context, and wait for that engine and for staging space and a descriptor entry in it. Every
other frame goes to the least-loaded engine that has two free staging slots and two free
descriptor entries and is not taking a frame from the other port, and skips the others. Every frame also waits for reorder entries of its port.

Descriptor
----------

.. table:: Descriptor fields, ``tuser[127:0]`` on the first beat

   =======  =================  ==========
   Bits     Field              Meaning
   =======  =================  ==========
   0        ``verify``         0 insert (compute values for the packet editor to write), 1 verify (compare and report)
   1        ``csum_en``        Compute the ones'-complement checksum
   2        ``crc_close``      Continue the running digest of context ``ctx_id`` (closing region)
   3        ``crc_open``       Open a new digest of ``crc_len`` bytes at ``crc_start`` (opening region)
   7:4      reserved           Write 0. Ignored.
   21:8     ``csum_start``     First byte summed, as a byte offset in the frame
   35:22    ``csum_offset``    Offset of the checksum field. It is echoed in the checksum word and is not used otherwise.
   49:36    ``payload_start``  First byte of the closing region, or of the rest of an unfinished digest field
   63:50    ``crc_start``      First byte of the opening region
   79:64    ``phs``            Pseudo-header partial sum, added before the final fold
   89:80    ``ctx_id``         Context number
   95:90    reserved           Write 0. Ignored.
   119:96   ``crc_len``        Data bytes covered by the new digest, not counting its 4 digest bytes. It may run past the end of the frame.
   127:120  reserved           Write 0. Ignored.
   =======  =================  ==========

A frame uses the value that ``CTRL`` holds at the ``clk`` edge that accepts its first beat. With
``CTRL.csum_enable`` at 0 the block takes ``csum_en`` as 0, and with ``CTRL.crc_enable`` at 0 it
takes ``crc_close`` and ``crc_open`` as 0. Every rule below uses the fields after this masking.

Checksum
--------

The checksum is the 16-bit ones'-complement sum of the bytes from ``csum_start`` to the end of
the frame, taken as big-endian 16-bit words counted from ``csum_start``. Byte ``csum_start`` is
the high byte of the first word, and an odd last byte is padded with a zero low byte. The block
adds ``phs`` and folds the sum with end-around carry. The checksum field is summed as received,
so the host puts 0 there (or the pseudo-header sum with ``phs`` at 0).

On an insert frame the reported value is the complement of the fold, and 0x0000 is reported as
0xFFFF. On a verify frame the reported value is the fold itself, and the frame passes when the
fold is 0xFFFF.

An insert frame is summed as it will be sent. Each digest field byte that this frame inserts and
that lies at or after ``csum_start`` is summed with its inserted value in place of its received
value, at its own position. Verify frames are summed as received.

CRC32c digests
--------------

Digests use CRC32c with the reflected polynomial 0x82F63B78. A new digest starts from the state
0xFFFFFFFF, and the digest is the complement of the final state. The four digest bytes follow the
covered data directly and go on the wire least significant byte first, so field byte k is
``digest[8k+7:8k]``.

Each engine keeps 256 contexts, 1,024 in all. Context ``ctx_id`` is row ``ctx_id[9:2]`` of
engine ``ctx_id[1:0]``. You must seed a context through the registers before its first use,
because neither reset clears context rows.

.. table:: Context row

   =====  ===============  ==========
   Bits   Field            Meaning
   =====  ===============  ==========
   31:0   ``state``        The running CRC register while data remains, and the finished digest (already complemented) while only digest bytes remain
   55:32  ``remaining``    Data bytes of the current digest still to come
   58:56  ``digest_left``  Digest field bytes still to come, 0 to 4. It is ignored while ``remaining`` is not 0, and the block writes 4 there. Values 5 to 7 are reserved, and the block takes them as 4.
   59     ``enable``       Digests are computed on this context
   63:60  reserved         Write 0. The block writes 0.
   =====  ===============  ==========

A frame can carry up to two regions. Let p be ``payload_start``, s be ``crc_start``, n be
``crc_len`` and L the frame length.

The closing region continues the context. While ``remaining`` is above 0, the data bytes from p
to ``min(p + remaining, L)`` continue the state and ``remaining`` falls by their number. If it
reaches 0 at byte e, the digest is the complement of the state, ``digest_left`` becomes 4, and
the field starts at e. If ``remaining`` was already 0 with ``digest_left`` above 0, the rest of
the field starts at p. The field bytes present in this frame run from that start f to
``min(f + digest_left, L)``. They are inserted or compared, and ``digest_left`` falls by their
number. When it reaches 0 the context is idle and keeps the digest in ``state``. A context with
``remaining`` and ``digest_left`` both 0 closes nothing.

The opening region starts a new digest at s with the state 0xFFFFFFFF. It takes the data bytes
from s to ``min(s + n, L)``, and ``remaining`` becomes n less the bytes taken. If that is 0, the
digest and its field follow as above, with the field at s + n, partly or wholly in later frames
if it does not fit. A region with n equal to 0 gives the digest 0x00000000, and its field starts
at s. The row written back is the opening region's, and the closing region's when the frame has
no opening region. A frame with both regions can therefore finish two digests.

The row is written back only when the frame carries ``crc_close`` or ``crc_open``, the context is
enabled, and either the frame computed an opening region or the context had data or field bytes
of a closing region still to come. Otherwise the row is unchanged.

A field that does not fit in its frame is continued by the next frame of the context, which must
carry ``crc_close`` with ``payload_start`` at the field's continuation. If the covered data ends
exactly at the end of a frame, the whole field falls in the next frame.

With ``enable`` at 0 in the context row, a frame of that context is processed as if
``crc_close`` and ``crc_open`` were both 0, its checksum word sets ``ctx_disabled``, and the row
is not written.

Descriptor errors
-----------------

A part of the frame that is in error is not computed, and the rest of the frame is processed
normally. The checksum word sets ``desc_error`` and ``DESC_ERR`` counts the frame once.

======================================================================  ==========
Condition                                                               Outcome
======================================================================  ==========
``csum_en`` with ``csum_start`` at or past L                            ``csum_valid`` is 0 and bits 15:0 are 0
``crc_open`` with s before the end of the closing region in this frame  No opening region. The closing region is processed and its row is written back.
``crc_open`` with s at or past L                                        No opening region. The closing region is processed and its row is written back.
======================================================================  ==========

For this check the closing region ends at p + ``remaining`` + 4 when the context has data still
to come, and at p + min(``digest_left``, 4) when only field bytes remain. These ends may lie past
L, so an opening region in a frame whose closing data or field continues past the frame is always
an error. A frame without a closing region, or whose context has nothing to close, puts no bound
on s. An opening region in error leaves a skip word in place of its digest word. A closing region
whose p lies at or past L is not an error. It takes no bytes and the context stays as it was.

Result words
------------

A frame reserves one word for its checksum, one more with ``crc_close`` and one more with
``crc_open``, counted after the global enables. The checksum word comes first, then the closing
digest word, then the opening digest word. A reserved digest word whose field has no byte in this
frame is a skip word, which the block drops, so you never see it. The words of each port come
out in the order in which the frames' first beats were accepted on that port, with no gaps that
depend on the other port. ``valid`` stays high and the word stays stable until you take it.

.. table:: Checksum word, kind 2'b00

   =====  ================  ==========
   Bits   Field             Meaning
   =====  ================  ==========
   15:0   value             The checksum to write on insert (never 0x0000), or the fold on verify. 0 when ``csum_valid`` is 0.
   29:16  ``csum_offset``   Echoed from the descriptor in every case
   30     ``csum_valid``    The checksum was computed
   31     ``csum_pass``     The fold is 0xFFFF on a verify frame with ``csum_valid``. 0 otherwise.
   32     ``verify``        Echoed from the descriptor
   33     ``last``          No digest word of this frame follows. Skip words are not counted.
   34     ``desc_error``    The descriptor was in error
   35     ``ctx_disabled``  The frame named a disabled context
   61:36  0
   63:62  kind              2'b00
   =====  ================  ==========

.. table:: Digest word, kind 2'b01

   =====  ==========  ==========
   Bits   Field       Meaning
   =====  ==========  ==========
   31:0   digest      The value whose bytes you write on insert, or the computed digest on verify
   45:32  offset      Offset in this frame of the first field byte present
   47:46  index       Index k, 0 to 3, of that first field byte
   50:48  count       Number of field bytes present, 1 to 4
   51     pass        Every present byte equals its digest byte on a verify frame. 0 on insert frames.
   52     closing     1 for the closing region, 0 for the opening region
   53     ``verify``  Echoed from the descriptor
   54     ``last``    Last word of the frame. Skip words are not counted.
   61:55  0
   63:62  kind        2'b01
   =====  ==========  ==========

For example, a field split two and two across segments gives a digest word with index 0 and
count 2 in the first frame, and one with index 2 and count 2 at ``payload_start`` in the next.
The packet editor writes byte ``digest[8(index+i)+7:8(index+i)]`` at offset + i.

Registers
---------

The registers are 32 bits wide at byte addresses, in the ``s_axil_aclk`` domain. Bits that the
table does not name are not stored and read 0.

=======  =============  ======  ==========  ==========
Address  Name           Access  Reset       Contents
=======  =============  ======  ==========  ==========
0x000    ``ID``         RO      0x4D435355  Block identifier
0x004    ``CTRL``       RW      0x00000003  Bit 0 ``csum_enable``, bit 1 ``crc_enable``
0x010    ``CTX_SEL``    RW      0           Bits 9:0, the context that ``CTX_CMD`` writes
0x014    ``CTX_STATE``  RW      0xFFFFFFFF  Row bits 31:0 to write
0x018    ``CTX_COUNT``  RW      0           Bits 23:0 ``remaining``, bits 26:24 ``digest_left``, bit 31 ``enable``
0x01C    ``CTX_CMD``    RW      0           Write 1 to bit 0 to write the row. Bit 0 reads 1 until the owner engine has accepted that write.
0x020    ``TX_FRAMES``  RO      0           Checksum words taken on ``tx_res_``
0x024    ``RX_FRAMES``  RO      0           Checksum words taken on ``rx_res_``
0x028    ``CSUM_FAIL``  RO      0           Verify checksum words with ``csum_valid`` and not ``csum_pass``, both ports
0x02C    ``CRC_FAIL``   RO      0           Verify digest words without ``pass``, both ports
0x030    ``DESC_ERR``   RO      0           Checksum words with ``desc_error``, both ports
0x03C    ``CNT_CLEAR``  WO                  Any write clears every counter once
=======  =============  ======  ==========  ==========

To seed a context, write ``CTX_SEL``, ``CTX_STATE`` and ``CTX_COUNT``, then write 1 to bit 0 of
``CTX_CMD``. The block captures the context number and the row with that write, so you may write
the next values at once. Before the next ``CTX_CMD`` write, read ``CTX_CMD`` until bit 0 is 0.
Only a ``CTX_CMD`` write with ``wstrb[0]`` and ``wdata[0]`` both 1 starts a row write. Other
``CTX_CMD`` writes are answered OKAY and do nothing, unless the response table gives SLVERR.

A counter counts a word one ``clk`` cycle after it is taken at its port, so words of both ports
taken in one cycle count 2. Counters wrap at 2^32 and clear on ``rst_n`` and on a ``CNT_CLEAR`` write. Every
``CNT_CLEAR`` write that is answered OKAY counts, whatever its data and strobes. It clears the
counters once, at the ``clk`` edge after the ``s_axil_aclk`` edge that performs the write. Words
taken from that ``s_axil_aclk`` edge onward are counted from zero. A read returns a count that
includes every word taken at least 4 ``clk`` cycles before its read address was accepted.

A read of a counter or of ``CTX_CMD``, and the pending check of a ``CTX_CMD`` write, use the
value held after the ``clk`` edge that precedes the ``s_axil_aclk`` edge performing the access. A
change at the ``clk`` edge that coincides with an ``s_axil_aclk`` edge is seen one
``s_axil_aclk`` cycle later.

.. table:: Responses

   ==================================================================================  ==========
   Access                                                                              Response
   ==================================================================================  ==========
   Read or write of an address not in the table                                        SLVERR, no effect, read data 0
   Write to ``ID`` or to a counter                                                     SLVERR, no effect
   Read of ``CNT_CLEAR``                                                               OKAY, read data 0
   Any ``CTX_CMD`` write while a row write is pending                                  SLVERR, no effect
   ``CTX_CMD`` write, ``CNT_CLEAR`` write or counter read while ``rst_n`` is asserted  SLVERR, no effect, read data 0 (see below)
   Every other access, also while ``rst_n`` is asserted                                OKAY
   ==================================================================================  ==========

An access that needs the core (a ``CTX_CMD`` write, a ``CNT_CLEAR`` write or a counter read)
counts as made while ``rst_n`` is asserted when ``rst_n`` was sampled low at either of the two
``clk`` edges that precede the ``s_axil_aclk`` edge that performs it. A low ``rst_n`` sampled at
the ``clk`` edge that coincides with that ``s_axil_aclk`` edge does not count for this access.

The slave takes one read and one write at a time. It takes the write address and write data in
either order or together. A write is performed one ``s_axil_aclk`` cycle after both have been
taken, and ``bvalid`` rises at that edge. A read is performed one cycle after its address is
taken, or two when a write is performed in that cycle, and ``rvalid`` rises at that edge. Each
ready output stays 0 from its handshake until the B or R handshake of that access. From the
third ``s_axil_aclk`` edge after ``s_axil_aresetn`` rises, each ready output is 1 whenever its
channel holds no access. A read sees
every write whose last AW or W handshake was at or before its AR handshake. With ``bready`` and
``rready`` held high, every request is answered within 16 ``s_axil_aclk`` cycles of its last
address or data handshake.

Where requests meet
-------------------

The table gives the outcome wherever two requests reach one register, counter, engine or reorder
entry at once. Where it says that the order is not fixed, do not rely on either outcome.

=============================================================================  ==========
Case                                                                           Outcome
=============================================================================  ==========
Both ports start frames in one cycle, neither with a context region            They get different engines. Port 0 chooses first and port 1 chooses among the rest. Both take the least-loaded engine that has staging space and a descriptor entry, ties going to the lower number.
Frame without a context region on port 0 and owner frame on port 1             Port 0 chooses first, among the engines other than the one that owns port 1's context. Only if no other engine is open to it does it take that engine, and port 1's frame then waits for the last beat of port 0's frame, reserving the engine.
Owner frame on port 0 and frame without a context region on port 1             Port 1 chooses among the engines that port 0's frame does not start on.
Both ports want one engine                                                     The engine takes one frame at a time, from first to last beat. A priority bit for the engine decides a conflict in favour of the port that did not start the last frame there, so frames of the two ports alternate. If no frame has started on the engine since ``rst_n``, port 0 goes first. Once a port's head frame waits for the engine, the other port starts no new frame on it until that frame has started, so a head frame waits at most one frame of the other port.
Frames of one context on both ports                                            The context sees them in the order in which they reach its engine, which depends on timing. To get a defined result, give each port its own contexts.
Seed write against a frame of that context                                     The seed is ordered after every frame of the owner engine whose setup started up to and including the cycle in which the engine accepted the seed, and before every later frame. A frame that read the context before the seed has its write-back replaced by the seed, and the next frame reads the seeded row. The seed waits at most one frame, and ``CTX_CMD`` reads 0 from the first ``s_axil_aclk`` edge at least one ``clk`` cycle after the engine has accepted it. Which frame the seed follows depends on timing that the ports do not show, so wait until ``CTX_CMD`` reads 0 before you send a frame that must use the seeded row.
``CTRL`` write against frames in flight                                        The write takes effect at the ``s_axil_aclk`` edge that performs it, at which ``bvalid`` rises. Frames whose first beat is accepted at that edge or earlier use the old value, and frames accepted later use the new value.
Two results on one reorder bank                                                Each word is kept until its bank takes it. Words retire in order, one a cycle per port, and none is lost or repeated.
Result word written for the reorder entry that is next to retire               The entry is read in the cycle after its bank write at the earliest, never in the same cycle. A retired entry is reserved again only by a later frame, so no bank write meets the read of its own entry.
AXI4-Lite access during a core reset                                           As in the response table. Accesses that do not need the core complete normally.
Write and read of one register, both taken at one ``s_axil_aclk`` edge         Both are taken, and the write acts first. The write is performed at the next edge and the read at the edge after it, so ``rvalid`` rises one cycle after ``bvalid`` and the read returns the new value. A counter read together with ``CNT_CLEAR`` counts from the clear.
Counter read in the cycle in which the counter counts a word                   The read counts every word taken at least 4 ``clk`` cycles before its address was accepted and no word taken at or after the edge that performs it. Whether it counts a word taken in between is not fixed, and the next read counts that word.
=============================================================================  ==========

Resets
------

Both resets are active low and synchronous. No port takes a transfer while the logic behind it is
in reset, so ``tready``, the result ``valid`` outputs and the AXI4-Lite ready outputs are 0 then.
Each stream port can take a beat in the first cycle after ``rst_n`` ends.

==================  ========================  ==================
Reset               Minimum length            What it alone does
==================  ========================  ==================
``rst_n``           8 ``clk`` cycles          Clears the datapath, the engines, the reorder buffers and the counters. Frames and words in flight are lost, and a row write not yet written to its context is dropped and ``CTX_CMD`` reads 0 after the reset. ``s_axil_aclk`` keeps running and the AXI4-Lite registers keep their values. Context rows are not cleared.
``s_axil_aresetn``  4 ``s_axil_aclk`` cycles  Clears the AXI4-Lite slave and its registers. ``CTRL`` returns to 3 at the first ``s_axil_aclk`` edge that samples it low, and frames accepted after that edge, or after a joint reset, use 3 until ``CTRL`` is written. A row write that the engine has not yet accepted is dropped. Requests in progress get no response. A request whose performing edge samples ``s_axil_aresetn`` low gets no response and has no effect. The counters keep their counts. The datapath runs on.
==================  ========================  ==================

A reset of one domain alone never stops ``s_axil_aclk`` or moves its phase. After power-on
``s_axil_aclk`` runs from the first ``clk`` edge, at whichever phase the divider starts in, until
a joint reset sets it. A four-state simulation has no value for that phase, so it sees
``s_axil_aclk`` and the AXI4-Lite outputs as unknown until the first joint reset. When both
resets are low, ``s_axil_aclk`` stops. It is 0 from the third ``clk`` edge that samples both resets low, and
it rises again at the second ``clk`` edge that samples either of them high. For a joint reset hold
``rst_n`` low for at least 8 ``clk`` cycles, and keep ``s_axil_aresetn`` low for at least 4
``s_axil_aclk`` cycles after ``rst_n`` rises, because the AXI4-Lite domain needs clock edges to
reset. The AXI4-Lite outputs are 0 from the third ``clk`` edge that samples both resets low, or
from the first ``s_axil_aclk`` edge that samples ``s_axil_aresetn`` low if that comes first.
After ``s_axil_aresetn`` rises, the AXI4-Lite ready outputs stay 0 at the first two
``s_axil_aclk`` edges with ``s_axil_aresetn`` high and may be 1 from the third.

Test vector files
-----------------

Each file in ``tests/cases`` holds lines of 200 hex digits (800 bits) for ``$readmemh``. Bits
799:796 give the record type.

====  ====================  ==========
Type  Record                Fields
====  ====================  ==========
3     AXI4-Lite write       Bits 43:32 address, bits 31:0 data, all strobes set. Writes come before the traffic.
1     Ingress beat          Bit 792 port (0 tx, 1 rx), bit 788 ``tlast``, bits 767:640 ``tuser``, bits 639:576 ``tkeep``, bits 575:64 ``tdata``
2     Expected result word  Bit 792 port, bits 63:0 the word
0     End of file
====  ====================  ==========

Records come in the order of the table, and the bench applies the writes in file order, waiting
before each ``CTX_CMD`` write until ``CTX_CMD`` reads 0. Beats of one port are sent in file
order, and expected words are compared in file order for each port. ``tuser`` is 0 on beats other
than the first. No context is used by both ports. Each file begins by writing 3 to ``CTRL`` and
clearing the counters, so after its last word the counters equal the counts that the expected
words give.
