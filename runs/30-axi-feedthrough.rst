AXI4-Lite feed-through: the flow's timer against sign-off's
===========================================================

Release 2.1 left one difference untraced: flat timing and the path-class
script read the 111 MHz top's worst path, the AXI4-Lite feed-through from
``axi_wvalid`` to ``axi_awready``, at +0.207 ns, and at +0.218 ns on
sign-off's own slow parasitics, while sign-off reads +0.519 ns. This record
finds the cause. The layouts are release 2.1's (``make grade views-111``
at commit c4eae9a on release 1.2's copied layouts), and the sign-off runs
are ``signoff run signoff/channel_111.toml --only slack`` (+0.775 ns) and
then the same for ``combiner_111`` (+0.519 ns setup, +0.047 ns hold), as in
run 27.

Both timers read the same constraints (``constraints/combiner_111``, with
8.1 ns each way, ``sg13g2_buf_2`` drivers, 20 fF loads, 0.3 and 0.05 ns of
uncertainty and 5% derates, all as the specification and the locked limits
give them), the same slow Liberty files, the same parasitics and the same
reference pin, ``u_registers.rdata[3]$_DFF_P_/CLK``. The data path is
0.981 ns in both. The difference is the clock arrival at the reference pin.
The layout tool takes it late at the input's launch and early at the
output's capture, with no reconvergence credit between them. OpenROAD,
which sign-off runs, takes the same late arrival at both ends, so the
latency cancels.

Layout tool, on sign-off's slow parasitics::

     3.1551 ^ u_registers.rdata[3]$_DFF_P_/CLK   (launch, late)
    20.8546 ^ u_registers.rdata[3]$_DFF_P_/CLK   (capture, early)
     0.0000   clock reconvergence pessimism
     0.2181   slack (MET)

Sign-off (``timing/func/slow_1p08V_125C/setup.rpt``)::

     3.1548 ^ u_registers.rdata[3]$_DFF_P_/CLK
    21.1548 ^ u_registers.rdata[3]$_DFF_P_/CLK
     0.5188   slack (MET)

The 0.300 ns is 10% of the reference register's clock latency (twice the
5% derate). The remaining 11 ps between +0.207 and +0.218 ns is the flow's
extraction against sign-off's.

========================================================  ============  =======================
Path, same constraints                                    Layout tool   OpenROAD and sign-off
========================================================  ============  =======================
Feed-through setup, slow, flow parasitics                 +0.207 ns     not run
Feed-through setup, slow, sign-off's parasitics           +0.218 ns     +0.519 ns
Feed-through hold, fast, sign-off's parasitics            +0.053 ns     +0.180 ns
Register to ``phase_*`` setup, slow                       +1.494 ns     +1.573 ns
Input ports to registers                                  equal         equal
Release 1.2's feed-through setup, slow, flow parasitics   +0.641 ns     +0.881 ns (sign-off +0.885)
========================================================  ============  =======================

No constraint or script differs from the specification, so no release
misses anything and no released output changes. The flow's figures for
paths from port to port are the lower and safer ones. tools/README.rst
states the difference, the specification's clock section and the
integration notes now say which timer each figure comes from, and the
release notes drop the weakness. Two things were not checked: whether an
older sign-off took the early arrival at capture, as the specification's
earlier sentence said of run 13, and the same probe on the rectangular top.
