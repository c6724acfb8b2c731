Release 2.1: closing the grade's layout
=======================================

Release 2.1 lays both levels of the 111 MHz grade out again with release
3.0's steps: the via pricing of sign-off's extraction, the SRAM output
registers under their pins, and the SRAMs clocked early. Each layout below
was built with ``make grade`` (about four minutes for both levels at four
threads) and judged on the flow's figures and on sign-off's slack and
electrical checks (``signoff run signoff/LEVEL.toml --only
slack,electrical``), with ``make sram-registers-111`` and ``make
clock-arrival-111`` on the same layout. The last row is the flow of commit
f5ede97, which run 27 signed off from a fresh clone. The trial that
separates the via pricing from the other steps is run 25.

Partition
---------

The partition closed on its first layout. With its registers under the
pins, all 256 SRAM outputs reach their registers within 32 um through one
buffer, and sign-off reads +0.716 ns of setup and +0.057 ns of hold
(release 2.0: +0.449 and +0.061 ns). That layout had missed the via pricing,
because the partition's setup script had no hook for the grade; with the
hook (commit 98a0cdf) sign-off read +0.723 and +0.064 ns. Once the SRAMs
were clocked early right after the tree, hold repair left their inputs
alone: 215 hold buffers against release 2.0's 745, and +0.775 ns of setup
at sign-off.

Top level
---------

Four things had to be mended at the top, each found on the layout before:

* The repaired global route overflowed by 3 tracks on 3 gcell edges, in
  the band's lowest and highest gcells beside the lower and upper SRAMs'
  pins (``FLOW CHECK FAIL routing: the global route ends with 3 tracks of
  overflow``). The output registers now stand there, beside the tie cells
  of the SRAMs' tied pins and the hold buffers of their inputs, and the
  band's cut of Metal2 and Metal3 reached into those gcells. The band's
  two rows next to each SRAM row now keep the die's settings.
* Sign-off read ``cfg_clk`` 0.127 and 0.112 ns early at the slow and fast
  corners, over the aim of 0.1 ns, where the tree stage's placement
  estimate had left 0.002 ns at the slow corner. A chain tuned on the
  global routes was tried and dropped: the estimate on the global routes
  read 0.164 and 0.330 ns where the extraction read 0.112 and 0.107 ns.
  The chain now aims 0.1 ns past zero at the tree stage.
* With that, the repaired route overflowed by 1 track (upright, over the
  gap between the lower SRAMs), with 1,218 hold buffers. The tree stage's
  hold repair had run before the SRAMs were clocked early, and put 725
  buffers on their inputs that the move made useless. The SRAM clocks now
  move right after the tree is built, and the top holds 873 hold buffers
  (release 2.0: 1,562).
* Sign-off's electrical check then failed one net: ``slew/func/slow:
  rebuffer4215/A 2.688 ns (at most 2.507)``. The net is a link of
  channel 3, ``link_re[18]``, which the repairs leave to the partition's
  line driver, and which ran 4.2 mm to its load. Load and slew are now
  repaired once more on the global routes, links included. With 60% in
  hand, as the rectangle repairs, 281 buffers went in and the route
  overflowed by 62 tracks; with 20% in hand, 30 buffers and no overflow.

=========================================  ==========  ==========  ==========  ==================
Top level                                  Overflow    Setup       Hold        ``cfg_clk`` early,
                                           (repaired   (sign-off)  (sign-off)  slow and fast
                                           route)                              (sign-off)
=========================================  ==========  ==========  ==========  ==================
Release 2.0, run 22                        0           +0.380      +0.067      0.179, 0.137
First layout, partition not yet priced     0           not run     not run     not run
Partition priced                           3           stopped     stopped     stopped
Band edge rows at the die's settings       0           +0.630      +0.059      0.127, 0.112
Chain aimed 0.1 ns past zero               1           stopped     stopped     stopped
SRAMs clocked early at the tree stage      0           +0.515      +0.047      0.070, 0.051
Links repaired once more, 20% (f5ede97)    0           +0.519      +0.047      0.070, 0.051
=========================================  ==========  ==========  ==========  ==================

The layout of the SRAMs clocked early failed sign-off's electrical check
(the slew above), and its other figures passed. The flow's own final
timing reads the top's worst path at +0.207 ns, the AXI4-Lite feed-through
from ``axi_wvalid`` to ``axi_awready``, whose input and output budgets are
set at the mean arrival of ``cfg_clk``'s registers and so carry 5% OCV on
about 2.5 ns of clock latency each way. Sign-off reads the top's worst path
at +0.519 ns. Every SRAM output at the top reaches its register within
31 um through one buffer (release 2.0: 9 of 256 beyond 100 um, up to
632.1 um).

Release 3.0's top (``combiner_rect``), which uses the same procedures,
rebuilt byte-identical: ``scripts/compare_builds.py`` found every layout
file of releases 1.0 to 1.2 and 3.0 equal to run 24's build (225 files;
the two masks reports that it also lists are check outputs that this build
had not made).
