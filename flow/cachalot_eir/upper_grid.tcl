# M7 TO M9
# M7 runs over the whole block. M8 and M9 carry power only, so VDD and VSS straps of 1.6 um alternate on them at
# 5.4 um, and each bump's 16 um pad covers about three straps of its net. With one strap of each net every 50 um,
# the M8 straps carried up to 12 mA from a bump and the drop at the partitions was 4.6%.
add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid $grid -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.5
add_pdn_stripe -grid $grid -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.5
add_pdn_connect -grid $grid -layers {M7 M8}
# Vias between M8 and M9 keep a wider cut pitch than pdngen's default to meet the via spacing rules.
add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
