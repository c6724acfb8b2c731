# Layer RC of the rectangular derivative

# The kit update's layer RC, with the vias priced as the extraction for
# sign-off prices them: 20 ohm a cut on Via1 to Via4, 4 ohm on TopVia1 and
# 2.2 ohm on TopVia2, ten times the kit's figures. A 2.6 mm net that hopped
# between Metal3 and Metal5 through 118 vias read a slew of 2.62 ns at
# sign-off, over its limit, where the estimate had read 0.53 ns.
source $::kit_layer_rc
foreach {via ohms} {Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
    set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
}
