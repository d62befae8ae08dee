Integration notes
=================

The block is delivered flat as ``lz4_append_engine``, and its sign-off timing
is the flat timing of that one level. These notes are for the
controller's integration team and cover what the block expects of its
neighbours.

Clocks and resets
-----------------

``core_clk`` comes from the data fabric at 1.1 GHz and ``apb_clk`` from the
management subsystem at 100 MHz. They are asynchronous, and the block
synchronizes everything that crosses between them. Both clocks must run while
either reset is asserted, because the reset synchronizers are plain
flip-flops. Each reset must stay low for at least 40 ns.

The block's handshake outputs change only on ``core_clk`` edges, including at
reset assertion, so the DMA and the encoder can sample them without a
synchronizer.

Streams
-------

The DMA sends each compressed packet as whole LZ4 blocks and ends it with
``cmp_tlast`` at a block end. ``tkeep`` must be a run of ones from bit 0 on
every beat. Beats shorter than 16 bytes and null beats are accepted anywhere.

After a run that ended with ``STATUS.ERROR``, software must issue
``DRAIN_NEW`` before the next ``START`` if the DMA has already offered the
failed run's new-data packet. After a core reset alone, the DMA channels must
be restarted with the engine, or both drains issued, because a packet in
progress is lost.

Candidate link
--------------

Every new-data position produces at least one record, and the last record of
each lookup has its ``last`` bit set, so the encoder can count positions
without a side channel. Records of one lookup arrive in way order. The
largest offset sent is 65,472.

The link's pins lie along the notch's two inner edges, starting 3 um from its
corner at a pitch of 0.192 um: the low word, ``cand_valid`` and ``cand_ready``
on M4 along the west edge, and the high word on M5 along the south edge. Each
pin stands 0.1 um inside the outline, because a line end on M4 or M5 needs that
much room from the notch's edge, so the encoder's wires reach 0.1 um into the
block to meet them. The block keeps no other metal within 0.1 um of the
notch.

Test
----

``scan_mode`` and ``scan_en`` must be tied low in functional operation. In
shift mode both clocks run at 10 ns, the SRAMs are disabled, and the eight
chains each stay in one clock domain.
