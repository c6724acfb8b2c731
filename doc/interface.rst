Interface
=========

This page gives what you see at the ports of ``combiner`` and ``channel`` and
in the register map. The function behind the ports is in
:doc:`specification`. All buses are little-endian packed vectors, and all
data values are two's complement.

Top-level ports
---------------

==================  ====  =====  =========  ==============================================
Port                Dir   Width  Clock      Meaning
==================  ====  =====  =========  ==============================================
``clk``             in    1                 core clock, 100 MHz, the ADC sample clock
``rst_n``           in    1                 core reset, asserted low, asynchronous assertion
``cfg_clk``         in    1                 configuration clock, ``clk`` divided by two,
                                            rising edges aligned
``cfg_rst_n``       in    1                 configuration reset, asserted low
``adcN_data``       in    32     core_clk   bin of channel N (N = 0 to 3), ``{I[15:0], Q[15:0]}``
``adcN_start``      in    1      core_clk   shot start, high with bin 0
``phase_valid``     out   1      core_clk   phase word valid
``phase_data``      out   48     core_clk   ``{channel[1:0], gauge[9:0], phase[35:0]}``
``axi_awvalid``     in    1      cfg_clk    write address valid
``axi_awready``     out   1      cfg_clk    write address ready
``axi_awaddr``      in    8      cfg_clk    write byte address
``axi_wvalid``      in    1      cfg_clk    write data valid
``axi_wready``      out   1      cfg_clk    write data ready
``axi_wdata``       in    32     cfg_clk    write data
``axi_wstrb``       in    4      cfg_clk    write byte strobes
``axi_bvalid``      out   1      cfg_clk    write response valid
``axi_bready``      in    1      cfg_clk    write response ready
``axi_bresp``       out   2      cfg_clk    write response, always OKAY (0)
``axi_arvalid``     in    1      cfg_clk    read address valid
``axi_arready``     out   1      cfg_clk    read address ready
``axi_araddr``      in    8      cfg_clk    read byte address
``axi_rvalid``      out   1      cfg_clk    read data valid
``axi_rready``      in    1      cfg_clk    read data ready
``axi_rdata``       out   32     cfg_clk    read data
``axi_rresp``       out   2      cfg_clk    read response, always OKAY (0)
``scan_en``         in    1                 scan shift enable
``test_mode``       in    1                 test mode: bypasses the reset synchronizers and
                                            opens every clock gate
``scan_in``         in    8                 scan chain inputs
``scan_out``        out   8                 scan chain outputs
==================  ====  =====  =========  ==============================================

In functional operation ``scan_en`` and ``test_mode`` must be 0. Each scan
chain ``k`` runs from ``scan_in[k]`` through chain ``k`` of ``u_channel0`` to
``u_channel3`` in turn, then through the top's own segment, to
``scan_out[k]``.

Phase output
~~~~~~~~~~~~

``phase_valid`` is high for one cycle with each phase word, at most once every
two cycles. There is no back-pressure. ``phase_data`` holds the last word
while ``phase_valid`` is low. The phase is in units of ``2^-16`` turn, two's
complement, and wraps modulo ``2^36``. Words of one channel come in gauge
order within a shot. The order between channels is set by the arbitration.

A core reset clears the output register, so ``phase_data`` reads 0 from the
assertion of ``rst_n`` until the first phase word after the reset. The clear
is asynchronous. It passes through the core reset synchronizer
``u_core_reset``, which asserts at once without a ``clk`` edge and releases
on the second ``clk`` edge after ``rst_n`` rises. The register then stays 0
until it takes the first word.

.. note::

   Release 1.1 adds this clear. In release 1.0 (commit 6229585)
   ``phase_data`` has no defined value from a core reset until the first
   word. ``phase_valid``, the words, their order and their latency are the
   same in both releases.

ADC streams
~~~~~~~~~~~

A bin is taken from ``adcN_data`` at every rising edge of ``clk``. A bin with
``adcN_start`` high is bin 0 of a new shot. A channel sends phase words
only after a complete shot of 8,192 bins in priming and another in first.
Later shots can be shorter. A shorter shot is ended by the next start, and
bins past 8,191 are ignored.

Register map
------------

The registers are in the ``cfg_clk`` domain, except the status flags, which
are ``core_clk`` registers read and cleared through the slave. Address bits 1
and 0 are ignored. All fields are in byte lane 0, so a write with
``axi_wstrb[0]`` low changes nothing. An address not in the table reads as 0
and ignores writes. Every response is OKAY.

=======  ==========  ======  ======  =================  ==================================
Offset   Name        Bits    Access  Reset              Meaning
=======  ==========  ======  ======  =================  ==================================
0x00     ID          31:0    RO      ``32'h4D50_5343``  identification word
0x04     ENABLE      3:0     RW      0                  channel N enabled when bit N is 1
0x08     AVERAGE     3:0     RW      8                  averaging shift ``k``
0x0C     STATUS      3:0     RW1C    0                  short-shot flag of channel N (bit N)
0x0C     STATUS      7:4     RW1C    0                  link overflow flag of channel N
                                                        (bit N + 4)
0x10     PARAMETERS  4:0     RO      parameter          ``CORDIC_ITERATIONS``
=======  ==========  ======  ======  =================  ==================================

A short-shot flag is set at the third core edge after the cycle in which the
shot start that ends the shot early is at the ADC port. Unlisted bits read
as 0. Each channel samples its enable bit and the averaging shift at its own
shot start. A write to STATUS with zeros in bits 7 to 0 clears nothing.

AXI4-Lite slave
---------------

The slave handles one write and one read at a time, independently.

* Write. ``axi_awready`` and ``axi_wready`` are high together, in every cycle
  in which ``axi_awvalid`` and ``axi_wvalid`` are both high, no write response
  is pending and the configuration logic is out of reset, and in no other
  cycle. Both handshakes therefore complete at the same ``cfg_clk`` edge, and
  the register is written at that edge. ``axi_bvalid`` is high from the
  ``cfg_clk`` cycle right after the handshake until ``axi_bready``.
* Read. ``axi_arready`` is high while no read response is pending and the
  configuration logic is out of reset. The read data is captured at the
  handshake edge, and ``axi_rvalid`` is high from the ``cfg_clk`` cycle right
  after the handshake until ``axi_rready``.

Requests that meet
~~~~~~~~~~~~~~~~~~

========================================  =================================================
Case                                      Outcome
========================================  =================================================
Write and read of one register at the     The read returns the value from before the write.
same ``cfg_clk`` edge
Clearing write to STATUS                  The written ones clear their flags at exactly one
                                          core edge, the first ``clk`` edge after the write's
                                          handshake edge (10 ns later).
Clearing write and a flag's set on that   The set wins, and the flag stays 1.
one core edge
Set on any other core edge                The flag is set. A set at or before the handshake
                                          edge is cleared by the write; a set after the clear
                                          edge stays.
Read of STATUS                            Returns the flags as they stood before the
                                          handshake edge.
Four links with a vector in the same      Each vector gives exactly one phase word. The links
cycle                                     are served one every two cycles in round-robin
                                          order, so the last waits up to six cycles more.
Estimate SRAM read and write (partition)  Never on one SRAM in one cycle. Within a shot, reads
                                          fall on even cycles and writes on odd cycles. The
                                          last writes of a shot can meet the next shot's first
                                          reads in one cycle, but on different SRAMs.
Prior-vector SRAM read and write (top)    Never in one cycle: reads in even slots, writes at a
                                          fixed odd distance after the read.
Two vectors of one channel and gauge in   The second sees the first's vector and phase, as if
flight at the top                         processed one after the other.
========================================  =================================================

Resets
------

========================  =============================================================
Event                     Effect
========================  =============================================================
``rst_n`` low             Partitions, top pipeline, sticky flags and the phase output
                          register are cleared at once. Every channel goes to off.
                          ``phase_valid`` is low and ``phase_data`` is 0. Shot starts
                          are ignored. The configuration registers keep their values.
``rst_n`` rises           If it rises in the cycle before ``clk`` edge 1, the core
                          leaves reset after edge 2. A shot start sampled at edge 3 is
                          the first that is accepted. ``phase_data`` stays 0 until the
                          first phase word.
``cfg_rst_n`` low         Registers go to their reset values. The sticky flags are
                          cleared at the next core edge and no set is kept while the
                          configuration logic is in reset. All AXI ready and valid outputs are low. Channels
                          see their enables low and stop at their next shot start.
``cfg_rst_n`` rises       If it rises in the cycle before ``cfg_clk`` edge 1, the
                          configuration logic leaves reset after edge 2. The first
                          AXI handshake can complete at edge 3.
========================  =============================================================

A write or a read that is in progress when ``cfg_rst_n`` falls is lost. A shot
start sampled at the first core edge after ``cfg_rst_n`` falls, or later,
sees its channel disabled. In test mode both synchronizers are bypassed, so
the resets act directly, and the first AXI handshake can complete at the
first ``cfg_clk`` edge after ``cfg_rst_n`` rises. ``rst_n`` then clears the
phase output register directly, as it clears every other register on the
core reset. The tester must hold both resets high during scan shift and
capture.

Partition ports
---------------

``channel`` has no parameters. Every data port is registered on the
partition's side: inputs go straight into a flop and outputs come straight
from a flop.

=======================  ====  =====  ===============================================
Port                     Dir   Width  Meaning
=======================  ====  =====  ===============================================
``clk``                  in    1      core clock
``rst_n``                in    1      core reset, already synchronized at the top
``adc_data``             in    32     bin, ``{I[15:0], Q[15:0]}``
``adc_start``            in    1      shot start, with bin 0
``cfg_enable``           in    1      channel enable, sampled at each shot start
``cfg_avg_shift``        in    4      averaging shift ``k``, sampled at each shot start
``link_valid``           out   1      the link's head entry is valid
``link_ready``           in    1      pop request, one cycle per pop
``link_first``           out   1      the head vector is from a first shot
``link_gauge``           out   10     gauge of the head vector
``link_re``              out   36     real part of the head vector
``link_im``              out   36     imaginary part of the head vector
``status_short_shot``    out   1      one-cycle pulse when a shot is ended early
``status_overflow``      out   1      one-cycle pulse when a vector is dropped
``scan_en``              in    1      scan shift enable
``test_mode``            in    1      test mode
``scan_in``              in    8      scan chain inputs
``scan_out``             out   8      scan chain outputs
=======================  ====  =====  ===============================================

Link protocol
~~~~~~~~~~~~~

The link outputs show the head of a queue of two entries, and ``link_valid``
is high while the queue is not empty. A gauge vector completed by the window
accumulator is pushed into the queue and appears on the outputs in the next
cycle if the queue was empty.

The top pops an entry by holding ``link_ready`` high for one cycle. The
partition registers the request and removes the head at the end of the next
cycle, so a request in cycle ``c`` changes the outputs in cycle ``c + 2``. The
top must not request again before it has seen that change, and never requests
while it sees ``link_valid`` low. A request that finds the queue empty is
ignored. When a push and a pop meet at one edge with the queue full, the pop
is done first and the push is kept. A push that finds two entries and no pop
is dropped and raises ``status_overflow`` for one cycle.

While ``link_valid`` is low, the other link outputs have no defined value.

Partition timing
~~~~~~~~~~~~~~~~

Counted from the cycle ``c`` in which a bin is at the partition's ADC port:

================================================  =========
Event                                             Cycle
================================================  =========
``status_short_shot`` for a shot start            ``c + 2``
``link_valid`` with the vector of the gauge       ``c + 7``
whose last bin this is (empty queue)
``status_overflow`` for that vector if dropped    ``c + 7``
================================================  =========

The partition samples ``cfg_enable`` and ``cfg_avg_shift`` as they stand at
its ports in the cycle in which ``adc_start`` is high there. A core reset in
mid-shot drops the pending estimate writes, and the SRAMs keep what was
already written.

Configuration timing
~~~~~~~~~~~~~~~~~~~~

A register write reaches the partitions' input registers one core cycle after
its handshake edge. An enable or averaging shift whose write handshake edge
comes before the core edge at which a shot start is sampled at the ADC port
applies to that shot. A write at that edge or later applies to the next
shot.
