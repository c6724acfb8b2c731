Early sign-off of both levels
=============================

``make early`` ran the early sign-off on the placed partition
(``build/channel/detail.def``) and on the placed top level
(``build/combiner/place.def``) in both modes and at every corner.

The first run of the top level had no Liberty for the partition, so the
paths into and out of the partitions were not judged::

   note: there is no Liberty yet for channel (no lib given), so its paths, unconstrained endpoints and unclocked registers were not judged

Its sign-off configuration now names the partition's abstract and its
timing views at the slow, typical and fast corners, each written in a
session of its own. The tool refused a slow view alone (``a macro's lib has
no entry for typ_1p20V_25C``).

========  ======  ========  ===========  ==========  ===============  ===============
Level     lock    sdc       constrained  exceptions  Timed endpoints  Verdict
========  ======  ========  ===========  ==========  ===============  ===============
channel   2 of 2  20 of 20  19 of 19     3 of 3      6,276            SIGNOFF PARTIAL
combiner  2 of 2  21 of 21  19 of 19     3 of 3      10,588           SIGNOFF PARTIAL
========  ======  ========  ===========  ==========  ===============  ===============

Nothing in the constraints needed a change. One note stands at the top
level. The resets ``cfg_rst_n`` and ``rst_n`` are timed by their maximum
delay alone, with no port budget, as the specification's reset scheme
intends. The
early run judges no slack, placement or clock latency.
