Kit update: the derived extraction rules
========================================

``make kit`` (scripts/kit_update.tcl, commit af5706d) wrote the banned list,
the layer RC and three sets of extraction rules from the installed PDK. The
rules were checked on the frozen partition in two ways.

First, ``make kit-proof`` extracted the frozen ``build/channel/final.odb``
once with the kit's nominal rules and once with the derived nominal rules
(``rcx.nom.rules``) and compared the SPEF capacitance of two nets. The
longest net wholly on Metal2 to Metal4 and the net with the largest share
of Metal5 were picked from the DEF::

   PASS net2609: 113.383 fF -> 126.989 fF, ratio 1.1200, expected 1.1180 to 1.1220 (Metal2 6.8 um, Metal3 680.5 um, Metal4 2.9 um)
   PASS clknet_2_0_0_clk: 13.760 fF -> 13.828 fF, ratio 1.0049, expected 1.0000 to 1.0100 (Metal5 113.3 um)
   all nets: 129.345 pF -> 139.827 pF, ratio 1.0810

The Metal5 clock net gains 0.5%, which is the Metal1 to Metal4 landing of
its via stacks at the cell pins. ``make kit-proof-fault`` runs the same
comparison with the kit's rules on both sides and fails, as it must::

   FAIL net2609: 113.383 fF -> 113.383 fF, ratio 1.0000, expected 1.1180 to 1.1220 (...)

Second, sign-off extracted the frozen partition at each corner, first with
its default for the kit and then with the derived rules of each corner
(``--only parasitics`` and ``--only timing``, runs ``eco-par`` and
``eco-channel-frozen-newrc``). Sign-off scales the kit's nominal rules by
1.12 and 0.88 at the slow and fast corners, and the derived sets carry the
same spread, so every corner rises by the same share:

==========  ==================  ===================  =======
Corner      Kit rules (pF)      Derived rules (pF)   Ratio
==========  ==================  ===================  =======
slow        140.808             152.065              1.0800
typical     125.722             135.772              1.0799
fast        110.635             119.479              1.0799
==========  ==================  ===================  =======

The whole partition gains 8% rather than 12% because about a third of its
wire capacitance is on Metal5 and above.

With the derived rules the frozen partition, before any ECO, still meets
timing at sign-off: setup +0.757 ns at the slow corner (+0.910 ns with the
kit's rules, run 10) and hold +0.049 ns at the fast corner (+0.048 ns). The update alone therefore costs 0.15 ns of
setup and breaks nothing, and the ECO is driven by the banned cells.

Not checked here: the typical and minimum sets by a per-net comparison (the
sign-off ratios above cover them in sum), and the layer RC, which only the
ECO's repair estimates read.
