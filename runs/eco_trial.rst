Trial metal-only ECO on release 1.1
===================================

``make eco-trial test-eco-trial-metal test-eco-trial-drc check-spares test-check-spares THREADS=4`` ran in the
build of r12, the release run of version 1.1. The trial copies r12's final database to ``build/eco_trial/`` and
changes only that copy. It is not shipped.

The change takes the spare cluster nearest the middle of the core, ``spare_45``, and two flop outputs within 60 um of
its NAND2 with over a nanosecond of setup slack, and makes ``spare_45_flop/D = NAND(shadow_coef[163],
shadow_coef[195])``. The spare flop keeps its clock leaf and its place on scan chain 4. Only the four nets whose pins
change lose their wires, and the router lays them again::

    eco trial: spare_45_flop/D = NAND(shadow_coef\[163\], shadow_coef\[195\])
    eco trial: 4 nets lose their wires: spare_45_tielo_net, shadow_coef\[163\], shadow_coef\[195\], eco_trial_nand
    eco trial: 0 DRC markers, 0 antenna violations, 0 nets without wires
    eco trial: slow corner, setup slack at spare_45_flop/D 6.92 ns
    eco trial: fast corner, hold slack at spare_45_flop/D 0.17 ns

=====================================  ==================================================================
check                                  result
=====================================  ==================================================================
cells against r12's database           none added, removed, resized, moved or turned (135,241 instances)
fanout of the touched nets             at most 5 loads, the spare flop's clock leaf 3, against 8
scan flush of the trial's netlist      all 8 chains flush, 885 or 886 cycles
spare cells of r12                     all 8 items of ``make check-spares`` pass
failing cases                          the cell comparison fails on a moved and an added cell, the spare
                                       check on an untied spare and an unstitched spare flop
DRC of the trial's GDS                 the kit's main rules without density and extra rules, 1,063 s:
                                       2,048 ``metal1_pin_Offgrid`` markers, all inside the SRAM
                                       layouts, and none elsewhere
=====================================  ==================================================================

The kit's deck, run alone on the trial's GDS, finds the Metal1 pin shapes of the kit's own SRAM layouts off the 5 nm
grid. The trial's check sets aside exactly that rule inside the macros and fails on any other marker, and its failing
case moves one such marker into the core. This is a waiver in the project's own check, written here as one. Sign-off's
DRC on r12's GDS, which runs the main and extra rules, passed.

The router did more than the four nets need. Comparing the two DEFs, 178 nets have other wires after the trial, 135
of them clock nets, so a real metal-only change made this way touches more of the wiring than its four nets, though
no cell. Holding the untouched nets fixed while the changed ones are routed was not tried.
