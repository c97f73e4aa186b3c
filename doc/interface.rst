.. ==========================================================================
.. interface.rst : ports, registers and access rules of bowhead_pcr
.. ==========================================================================

=====================
bowhead_pcr interface
=====================

1 Ports
=======

1.1 Port list
-------------

The ports are grouped by interface, and each group sits on one edge of the
strip. All inputs are sampled on the rising edge of their clock, and all
outputs are driven from registers.

=========================  ===  =====  ======  =========  ==================================
Port                       Dir  Width  Edge    Clock      Function
=========================  ===  =====  ======  =========  ==================================
track_pos_valid            in   1      north   clk        positive track word present
track_pos_eoe              in   1      north   clk        end of event, positive stream
track_pos_data             in   64     north   clk        positive track word
track_neg_valid            in   1      north   clk        negative track word present
track_neg_eoe              in   1      north   clk        end of event, negative stream
track_neg_data             in   64     north   clk        negative track word
cluster_valid              in   1      south   clk        cluster word present
cluster_eoe                in   1      south   clk        end of event, cluster stream
cluster_data               in   64     south   clk        cluster word
photon_valid               out  1      east    clk        photon word present
photon_eoe                 out  1      east    clk        end of event at the output
photon_data                out  64     east    clk        photon word
clk                        in   1      west    .          core clock, 943 ps
rst_n                      in   1      west    .          core reset, active low
axi_clk                    in   1      west    .          register clock, clk / 2
axi_rst_n                  in   1      west    .          register reset, active low
s_axi_awvalid              in   1      west    axi_clk    write address valid
s_axi_awready              out  1      west    axi_clk    write address ready
s_axi_awaddr               in   12     west    axi_clk    write byte address
s_axi_wvalid               in   1      west    axi_clk    write data valid
s_axi_wready               out  1      west    axi_clk    write data ready
s_axi_wdata                in   32     west    axi_clk    write data
s_axi_wstrb                in   4      west    axi_clk    write byte strobes
s_axi_bvalid               out  1      west    axi_clk    write response valid
s_axi_bready               in   1      west    axi_clk    write response ready
s_axi_bresp                out  2      west    axi_clk    write response
s_axi_arvalid              in   1      west    axi_clk    read address valid
s_axi_arready              out  1      west    axi_clk    read address ready
s_axi_araddr               in   12     west    axi_clk    read byte address
s_axi_rvalid               out  1      west    axi_clk    read data valid
s_axi_rready               in   1      west    axi_clk    read data ready
s_axi_rdata                out  32     west    axi_clk    read data
s_axi_rresp                out  2      west    axi_clk    read response
scan_en                    in   1      west    both       scan shift enable
test_mode                  in   1      west    both       test mode, resets from pins
scan_in                    in   8      west    both       scan chain inputs
scan_out                   out  8      west    both       scan chain outputs
=========================  ===  =====  ======  =========  ==================================

In functional mode ``scan_en`` and ``test_mode`` are held at 0 and
``scan_out`` carries no function.

1.2 Streams
-----------

The streams are valid-only, with no backpressure. A word is transferred in
each cycle in which its valid is high. ``eoe`` may be high with a word, or
alone with valid low for an event that has no words on that stream. Data is
ignored while valid is low. The word formats and the input contract are in
the specification, sections 4 and 6.

``photon_valid`` and ``photon_eoe`` follow the same rules. ``photon_data``
is zero in every cycle in which ``photon_valid`` is low.

2 Register port
===============

2.1 Handshakes
--------------

The register port is an AXI4-Lite slave on ``axi_clk`` with a 12-bit byte
address and 32-bit data, without AxPROT. Addresses are word aligned and bits
1:0 are ignored. The slave takes one write and one read at a time, and the
two channels work independently.

A write is taken when AWVALID and WVALID are both high. In the next cycle the
slave raises AWREADY and WREADY together for one cycle, and the register is
updated on that handshake edge. BVALID rises in the following cycle and stays
high until BREADY. A new write is taken at the earliest on the ``axi_clk``
edge after the one on which BVALID and BREADY are both high.

A read is taken when ARVALID is high. In the next cycle the slave raises
ARREADY for one cycle and samples the register on that handshake edge. RVALID
rises in the following cycle with RDATA and RRESP and stays high until RREADY.
A new read is taken at the earliest on the edge after the one on which RVALID
and RREADY are both high.

2.2 Responses
-------------

The following table gives the response of each kind of access.

===========================================  ========  ========
Access                                       Read      Write
===========================================  ========  ========
Configuration or control register            OKAY      OKAY
ID register                                  OKAY      SLVERR
Core-domain register, core running           OKAY      SLVERR
Core-domain register, core in reset          SLVERR    SLVERR
Unmapped address                             DECERR    DECERR
===========================================  ========  ========

A read that is not OKAY returns zero data. A write that is not OKAY changes
nothing. WSTRB selects the bytes that an OKAY write changes.

2.3 Register map
----------------

The configuration registers live in the ``axi_clk`` domain and hold their
values through a core reset. The counters and the core status live in the
``clk`` domain. Unused bits read as zero and ignore writes.

========  =================  =====  ==========  ============================================
Address   Name               Bits   Reset       Function
========  =================  =====  ==========  ============================================
0x000     ID                 31:0   0x50435203  block code, N in bits 7:0, read only
0x004     CONTROL            0      0           CLEAR: write 1 to clear counters and OVERRUN
0x010     DPHI_MAX           11:0   64          opening cut on abs(dphi)
0x014     DCOT_MAX           11:0   64          opening cut on abs(dcot)
0x018     RADIUS_MIN         11:0   16          radius window, lower bound
0x01C     RADIUS_MAX         11:0   2048        radius window, upper bound
0x020     MATCH_PHI          11:0   32          cluster window on abs(phi - mean_phi)
0x024     MATCH_COT          11:0   32          cluster window on abs(cot - mean_cot)
0x028     ET_FRAC_LO         7:0    96          lower ET fraction, 1/128 units
0x02C     ET_FRAC_HI         7:0    160         upper ET fraction, 1/128 units
0x100     EVENT_COUNT        31:0   0           events closed at the output
0x104     PHOTON_COUNT       31:0   0           photon words sent
0x108     CANDIDATE_COUNT    31:0   0           candidates sent to the accept loop
0x10C     TRUNCATED_COUNT    31:0   0           passing pairs not selected
0x110     TRACK_OVF_COUNT    31:0   0           track words past the 32nd, both streams
0x114     CLUSTER_OVF_COUNT  31:0   0           cluster words past the 16th
0x118     DROPPED_COUNT      31:0   0           events dropped for want of a slot or a half
0x11C     CORE_STATUS        1:0    0           bit 0 OVERRUN (sticky), bit 1 BUSY
========  =================  =====  ==========  ============================================

CONTROL reads as zero. Counters wrap at 2^32. Track and cluster words past
the limits are counted as they arrive, also in an event that is dropped
later. Words sampled on or after the edge that drops their event are not
counted. A write to CONTROL with WSTRB[0] low returns OKAY and clears
nothing. BUSY is high while any event has been started on an input stream
and not yet closed at the output. It rises on the second ``clk`` edge after
the one that samples an event's first word or ``eoe``, and falls on the edge
after the one that launches the last open event's ``photon_eoe``.

The following table gives the ``clk`` edge on which each counter changes. A
read sees an increment when its handshake edge comes after that edge.

====================================  ==================================================
Counter                               Changes on the ``clk`` edge
====================================  ==================================================
EVENT_COUNT                           after the one that launches the event's
                                      ``photon_eoe``
PHOTON_COUNT                          after the one that launches the word
CANDIDATE_COUNT, TRUNCATED_COUNT      12 of the sequencer cycle in the table of the
                                      specification, section 5.1
TRACK_OVF_COUNT, CLUSTER_OVF_COUNT    second after the one that samples the word
DROPPED_COUNT                         after the one that issues the dropped event's
                                      empty sequencer cycle
====================================  ==================================================

3 Requests that meet
====================

The following table gives the outcome wherever two requests meet on one
register or resource.

=================================================  ==============================================
Requests                                           Outcome
=================================================  ==============================================
Read and write of one register on one edge         the read returns the value before the write
Counter clear and an increment on one clk edge     the clear wins
Register write and first read on one edge          the event takes the value before the write;
                                                   later events take the new value
Register write while an event is in the pipeline   no effect on that event
Core reset during a counter read                   SLVERR if the handshake falls from the third
                                                   clk edge that samples ``rst_n`` low to the
                                                   second edge that samples it high, else the
                                                   value sampled at the handshake. With
                                                   ``test_mode`` high, SLVERR if the handshake
                                                   edge samples ``rst_n`` low
Core reset during a register write                 the write completes with OKAY
AXI reset during a transfer                        a response due on the first two ``axi_clk``
                                                   edges after ``axi_rst_n`` is sampled low can
                                                   still complete; from the third edge the
                                                   transfer is abandoned with no response. A
                                                   CONTROL clear whose handshake falls on the
                                                   third edge still clears the counters and
                                                   OVERRUN
AXI reset while events are in the pipeline         events already started keep their
                                                   configuration; the next one takes the defaults
Core reset during an event                         the event is discarded with no output
=================================================  ==============================================

A clear is applied on the ``clk`` edge that coincides with the write
handshake, so a counter read after the write response sees only increments
made after that edge.

4 Resets at the ports
=====================

While ``rst_n`` is low, and for 4 cycles after it rises, the stream inputs
are ignored. ``photon_valid`` and ``photon_eoe`` are low from the third edge
after ``rst_n`` is sampled low until the first event after the reset. A word or
``eoe`` in the fifth cycle after ``rst_n`` rises is taken.

From the third ``axi_clk`` edge after ``axi_rst_n`` is sampled low until the
third edge that samples it high, every ready and valid output of the register
port is low. An access whose valid is raised in the first cycle after
``axi_rst_n`` rises is held by the master until ready, and completes
normally.
