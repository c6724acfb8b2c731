Top-level global route without overflow
=======================================

R9 asks for a global route of the top level with every ADC bus connected and
no overflow. The top's first global route at commit 03799e1 ended 404 tracks
over the adjusted capacity::

   [INFO GRT-9010] 255 gcell edges exceed the adjusted capacity by 404 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (3355.2, 1296.0) (3384.0, 1324.8) um: 158% of what detailed routing can fill

Every idea below was judged at the first global route of the top, from the
clock tree database of the same run, and the overflow was sorted by region
from the congestion report. All figures are tracks over the adjusted
capacity.

Causes
------

Repeaters on the links. The channel between channels 1 and 2 held 128
repeaters (``load_slew`` and ``rebuffer`` cells) of channel 3's links. The
placement repairs price every net at the platform's average wire of about
2 ohm/um, while the links run on TopMetal2 at 0.007 ohm/um and 0.09 fF/um,
so they buffered each 3.4 mm link half way, in the nearest channel rows.
Every such link then dropped from TopMetal2 to Metal1 in the channel and
climbed back, beside channel 1's ADC bus. Of the 98 nets that crossed
y = 1,300 um in that channel, 45 ran between two repeaters. The links and
status flags that the partitions drive are now left out of the placement
repairs (``set_dont_touch`` around ``repair_design`` and ``repair_timing``).

AXI4-Lite pins. The pin region of the left edge was taken from every row,
channel rows included, so the AXI4-Lite pins were spread from 332 um to
1,622 um and their nets ran up the left channel beside channel 0's links.
The region is again the band's.

Band adjustment. The band cut Metal4 and Metal5 by 10% besides Metal2 and
Metal3. With the two causes above removed, the band's lowest gcells, where
every pin of the lower SRAMs rises into the band, overflowed by 385 tracks
on Metal4. The band now cuts only Metal2 and Metal3, the layers of the
cells' pins.

Rail vias in the channels. The vias from the channel rows' rails up to the
TopMetal1 pair of each channel were as wide as the stripes, so every rail
closed the upright tracks under both stripes, 8 um of the 40 um channel.
They are now two cuts wide.

====================================================  ==============  ========================================
Change (cumulative)                                    Overflow        Where
====================================================  ==============  ========================================
none (03799e1)                                         404             ch1-ch2 251, band 104, left 49
links out of the placement repairs                     492             left channel 350, band 122, ch1-ch2 20
AXI4-Lite pins kept to the band                        472             band 385, left 59, channels 28
band cuts only Metal2 and Metal3                       35              left 21, ch1-ch2 13, band 1
two-cut rail vias                                      0               tightest 108% of detailed capacity
====================================================  ==============  ========================================

With the last three changes and without the first, the route stopped with
``GRT-0116`` (1,610 tracks at its last pass). With all but the band change
it ended at 156 tracks. The run ended with 0 violations in detailed route.

TopMetal2 over channel 1
------------------------

A later rebuild of both levels left five shorts on TopMetal2 over channel 1
after twelve rounds of detailed route::

   [WARNING DRT-9910] 5 violations are left after 12 rounds; this call does not close the route.

The global route had filled TopMetal2 there (201 nets on about 207 tracks).
With a tenth of TopMetal2 kept back at global route, the spare links take
the gaps above the partitions and above the notch. The global route still
ends without overflow, and the detailed route ends clean, at 5% and at
10% kept back alike. The flow keeps 10%.

Every ADC bus reaches all its pins in each of these routes (``flow check
routes: 264 nets of the ADC streams reach every pin``). The changes that
followed, in :doc:`7-handoff-rows-signoff`, kept the first global route
of the top at 0.
