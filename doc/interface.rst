Interface
=========

The block ``rdn`` has one pixel input and one pixel output, both AXI4-Stream
at one pixel per clock, an AXI4-Lite slave for configuration and status, and
scan ports. The rules for the pixel data, framing, latency and resets are in
the specification.

Ports
-----

=====================  ====  =====  ====  ==========================================
port                   dir   width  edge  description
=====================  ====  =====  ====  ==========================================
``clk``                in    1      N     core clock, 82.5 MHz (25 MHz in shift)
``axil_clk_en``        in    1      N     high in every second core cycle; gates
                                          ``clk`` into ``axil_clk``
``rst_n``              in    1      N     core reset, active low, asynchronous
``axil_rst_n``         in    1      N     AXI4-Lite reset, active low, asynchronous
``s_axis_tdata``       in    16     W     input sample in bits 11:0, bits 15:12
                                          ignored
``s_axis_tuser``       in    1      W     first pixel of a frame
``s_axis_tlast``       in    1      W     last pixel of a line
``s_axis_tvalid``      in    1      W     beat valid
``s_axis_tready``      out   1      W     high while out of reset and enabled
``m_axis_tdata``       out   16     E     output sample in bits 11:0, bits 15:12
                                          zero
``m_axis_tuser``       out   1      E     first pixel of a frame
``m_axis_tlast``       out   1      E     last pixel of a line
``m_axis_tvalid``      out   1      E     beat valid
``m_axis_tready``      in    1      E     demosaic takes the beat
``s_axil_awaddr``      in    8      N     write address (byte address, bits 1:0
                                          ignored)
``s_axil_awvalid``     in    1      N
``s_axil_awready``     out   1      N
``s_axil_wdata``       in    32     N
``s_axil_wstrb``       in    4      N     byte enables
``s_axil_wvalid``      in    1      N
``s_axil_wready``      out   1      N
``s_axil_bresp``       out   2      N     always OKAY (0)
``s_axil_bvalid``      out   1      N
``s_axil_bready``      in    1      N
``s_axil_araddr``      in    8      N
``s_axil_arvalid``     in    1      N
``s_axil_arready``     out   1      N
``s_axil_rdata``       out   32     N
``s_axil_rresp``       out   2      N     always OKAY (0)
``s_axil_rvalid``      out   1      N
``s_axil_rready``      in    1      N
``test_mode``          in    1      N     1 in scan modes: resets bypass their
                                          synchronizers
``scan_en``            in    1      N     1 while shifting; opens every clock gate
``scan_in``            in    8      W     scan chain inputs
``scan_out``           out   8      E     scan chain outputs
=====================  ====  =====  ====  ==========================================

The AXI4-Lite ports are timed against ``axil_clk``, the pixel ports against
``clk``. No pin is on the south edge.

AXI4-Lite transfers
-------------------

A write is taken when ``awvalid`` and ``wvalid`` are both high and no write
response is pending. ``awready`` and ``wready`` are then high together for
one ``axil_clk`` cycle, registered, so they follow the valids by at least one
cycle. ``bvalid`` rises in the next cycle and stays high until ``bready``.
Bytes whose ``wstrb`` bit is low keep their value.

A read is taken when ``arvalid`` is high and no read data is pending.
``arready`` is high for one cycle, ``rvalid`` rises in the next with the data
and stays high until ``rready``.

Every response is OKAY. An address that is not in the map reads as zero and
ignores writes. Bits of a register that are not listed read as zero.

Where requests meet:

* A read and a write taken in the same cycle at the same address: the read
  returns the value before the write.
* A write to a shadowed register and the ``tuser`` beat that starts a frame:
  a write whose handshake is at or before the ``clk`` edge after the one
  that accepts the ``tuser`` beat is used by that frame, and a later one by
  the next frame.
* A clear of a status bit and an event that sets it in the same core cycle:
  the bit stays set.
* An event and a read of ``STATUS`` in the same ``axil_clk`` cycle: the order
  is free. The bit stays set, so a later read sees it.

Registers
---------

=======  ===============  ======  ============  ==========  ===================================
offset   name             bits    access        reset       description
=======  ===============  ======  ============  ==========  ===================================
0x00     ``CTRL``         0       RW            0           ENABLE: accept pixels and process
0x04     ``STATUS``       0       W1C           0           GAP: ``tvalid`` low inside a line
\                         1       W1C           0           TLAST: ``tlast`` missing or early
\                         2       W1C           0           TUSER: ``tuser`` early, late or
                                                            missing
\                         3       W1C           0           BLANK: line or frame started too
                                                            early
\                         4       W1C           0           OVERFLOW: output FIFO overflowed
\                         8       RO            0           BUSY: a frame or its flush is in
                                                            progress, set at the ``clk`` edge
                                                            after the one that accepts the
                                                            ``tuser`` beat and cleared 1,297
                                                            clocks after flush line 6 starts
                                                            (18 after its last column)
0x08     ``FRAME_ROWS``   9:0     RW, shadow    960         rows per frame H, even, 8 to 960
0x0C     ``LINE_PERIOD``  11:0    RW, shadow    1650        line period in clocks, 1,296 to
                                                            4,095; times the flush lines
0x10     ``ALPHA0``       15:0    RW, shadow    0           plane 0 noise offset, 1/16 DN^2
0x14     ``ALPHA1``       15:0    RW, shadow    0           plane 1
0x18     ``ALPHA2``       15:0    RW, shadow    0           plane 2
0x1C     ``ALPHA3``       15:0    RW, shadow    0           plane 3
0x20     ``BETA0``        15:0    RW, shadow    0           plane 0 noise slope, 1/4096 DN
0x24     ``BETA1``        15:0    RW, shadow    0           plane 1
0x28     ``BETA2``        15:0    RW, shadow    0           plane 2
0x2C     ``BETA3``        15:0    RW, shadow    0           plane 3
0x30     ``ID``           31:0    RO            0x0052444E  block identifier ("RDN")
0x34     ``PARAMS``       3:0     RO            8           ``THRESHOLD_REFRESH``
=======  ===============  ======  ============  ==========  ===================================

Plane p is ``2*(row mod 2) + (column mod 2)``. Reads of a shadowed register
return the value written, not the value in use. ``STATUS`` reads return zero
while the core is in reset.
