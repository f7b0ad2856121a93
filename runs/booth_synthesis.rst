Booth multiplier synthesis alone
================================

The canceller holds four instances of ``mulgara_booth_multiplier``. Each recodes the 16-bit multiplier into eight
radix-4 digits, forms eight 17-bit rows and a row of sign constants, and reduces the nine rows to two through seven
32-bit ``mulgara_carry_save_adder`` instances in four levels. The two rows are held in 64 flops, and a 32-bit adder
after them gives the product. In the block's current synthesis in ``build/`` each instance takes 3,361 cells and 30,700
um2, about twice what the structure should cost. The suspected cause was the kept hierarchy: each adder is its own
module, so the constant bits of the shifted rows and of the sign row never reach its logic.

This record measures the multiplier alone, synthesized as the flow does it, with the adders kept as modules and with
them flattened into the multiplier. The design is frozen, and nothing here is adopted.

What was run
------------

``flow/booth.mk`` defines ``make booth-synthesis``, which runs ``scripts/booth_synthesis/run.sh`` and writes into
``build/booth/`` unless ``BOOTH_OUT`` names another folder.

The figures below come from that command on the RTL of commit 415468e, with ``BOOTH_OUT`` pointing outside the checkout,
since the full flow was running in ``build/``. It takes about 10 s on one thread.

``synthesize.tcl`` repeats the steps of the flow's synthesis for the multiplier alone: ``read_slang`` with the include
folder and defines of ``design.json`` (there are none), ``synth`` up to ``fine``, ``keep_hierarchy``, the coarse and
fine passes with the platform's Kogge-Stone carry map, ``dfflibmap``, ABC with the area script, a clock period of 8,330
ps and the platform's driver and load, the tie cells, ``insbuf``, and the ``DONT_USE_CELLS`` of ``flow/config.mk``. The
platform gives no full-adder map, so the flow runs no ``extract_fa`` and neither does this. The flow maps with the
platform's typical library, which is its default ``LIB_FILES`` (the ``abc`` line of the block's synthesis log names
``sg13g2_stdcell_typ_1p20V_25C.lib``), so the same library is used here. Three variants run:

* ``kept``: every module kept, as in the flow.
* ``hieropt``: the same, with ``-hieropt`` on the ``synth`` passes, which carries constants across the kept module
  boundaries (the flow's ``SYNTH_OPT_HIER``, which it leaves off).
* ``flat``: the adders flattened into the multiplier before the coarse passes.

``measure.tcl`` loads each netlist into OpenROAD with the slow library (1.08 V, 125 C) and times it with ideal clocks, a
clock of 8.33 ns on ``clk``, inputs and outputs at zero external delay, an input transition of 0.2 ns, an output load of
10 fF and no wire load model. The multiplier is registered in the middle, so it has two paths: inputs to the 64 flops
through the recoding and the adder tree, and flops to outputs through the final adder. It then removes the synthesis
buffers with ``remove_buffers``, as the floorplan does with ``REMOVE_ABC_BUFFERS`` = 1, and counts and times again.

Results
-------

The ``kept`` variant gives exactly the block synthesis's figures for each multiplier (3,361 cells, 82 buffers, 64 flops,
30,699.6 um2), so the standalone script stands for the flow.

=========  =======  ==========  =====  ==========  ===========  =============  =============
variant    cells    unbuffered  flops  area (um2)  area unbuf.  inputs to      flops to
                                                   (um2)        flops (ns)     outputs (ns)
=========  =======  ==========  =====  ==========  ===========  =============  =============
kept       3,361    3,279       64     30,699.6    30,104.5     3.055 (3.265)  3.053
hieropt    2,029    1,881       63     21,203.1    20,129.0     2.865 (3.116)  3.140
flat       1,357    1,283       59     15,422.4    14,665.8     2.379 (2.789)  2.706
=========  =======  ==========  =====  ==========  ===========  =============  =============

The delays are the data arrival times of the worst path as synthesized, with the figure after buffer removal in brackets
where it differs. The setup time of the flop adds 0.19 to 0.22 ns to the first path. Every variant meets the 8.33 ns
clock with more than 4.8 ns to spare. Of the 64 flops, 59 have a path from the inputs. The others hold a constant bit,
which the ``flat`` variant removes.

By module instance, as synthesized:

======================  ============  =========  ===============  ==========
instance                kept cells    kept um2   hieropt cells    hieropt um2
======================  ============  =========  ===============  ==========
multiplier's own logic  764           9,908.4    781              10,010.0
g_level1[0].u_adder     371           2,970.2    152              1,330.0
g_level1[1].u_adder     371           2,970.2    182              1,623.9
g_level1[2].u_adder     371           2,970.2    97               903.6
u_level2_first          371           2,970.2    167              1,476.9
u_level2_second         371           2,970.2    203              1,839.8
u_level3                371           2,970.2    224              2,015.8
u_level4                371           2,970.2    223              2,003.1
total                   3,361         30,699.6   2,029            21,203.1
======================  ============  =========  ===============  ==========

Lines from the summary and the path reports::

    kept     synthesized inputs_to_registers     3361     82    30699.6    3.055   0.204   5.072    59  multiplier[1] -> held_sum[12]$_DFF_P_/D
    flat     synthesized inputs_to_registers     1357     74    15422.4    2.379   0.218   5.733    59  multiplier[11] -> held_sum[20]$_DFF_P_/D
         2    0.006    0.152    0.259    1.457 ^ _1092_/Y (sg13g2_xnor2_1)
         2    0.005    0.062    0.091    1.549 v g_level1[0].u_adder/_444_/Y (sg13g2_inv_1)
         1    0.005    0.060    0.076    1.624 ^ g_level1[0].u_adder/_445_/Y (sg13g2_nand2_1)

In the ``kept`` variant the seven adders are identical, 371 cells each, although the first level sees many constant bits
and the last sees almost none. That confirms that no constant crosses into them. Constants are not the whole cause,
though. With ``-hieropt``, ``u_level3`` and ``u_level4``, whose only constant inputs are bit 0 of the carry rows, still
fall from 371 to 224 and 223 cells. The adder alone, with no constant input, also maps to 371 cells
(``BOOTH_TOP=mulgara_carry_save_adder``). Its mapped cells are almost all ``nand2``, ``nand3`` and inverters, with three
``xnor2``, so each bit's three-input XOR is built from NAND gates. The generic mapping inside ``synth`` has already
split the XORs into AND, OR, NAND and MUX gates, and the area script then rebuilds them from NAND gates. In side runs
with the same script but Yosys's default ABC script (``abc -liberty``) in place of the area script, the adder alone took
188 cells, the ``kept`` multiplier 1,966 cells (20,153 um2) and the ``flat`` multiplier 1,152 cells (14,240 um2). The
adder alone was mapped there without the driver and load constraints. Those side runs are not part of
``booth-synthesis``.

What it suggests
----------------

Flattening the adders into the multiplier would save about 2,000 cells and 15,300 um2 per instance, about 8,000 cells
and 61,000 um2 over the four, which is 8.6% of the block's synthesized cell area of 707,308 um2, and it shortens the
path into the flops by 0.7 ns. The unit report needs only the units and their children kept, so a
``SYNTH_MINIMUM_KEEP_SIZE`` between the adder's and the multiplier's estimated sizes might dissolve the adders and keep
the multipliers, but no threshold was tried. ``SYNTH_OPT_HIER`` recovers about 60% of the saving. The area script's
handling of XOR-rich logic looks like a second, separate source of area, which may reach beyond the multiplier, and a
later area recovery should measure the whole block with Yosys's default ABC script before choosing. Any of these changes
the whole netlist, so it would need a full flow run and sign-off.

What was not checked
--------------------

* No variant's netlist was checked for equivalence with the RTL or with the others, and none was simulated.
* The timing is of unplaced netlists: no wire load, no placement or routing parasitics, no repair, ideal inputs with
  a fixed transition and an ideal clock. Only the slow corner was timed.
* The mapping used the typical library, as the flow does. A mapping against the slow library was not tried.
* The multiplier was measured alone. The four instances inside the block, the scan replacement of their flops and
  the block's own figures were not run again, and ``SYNTH_MINIMUM_KEEP_SIZE`` was not tried.
* Power was not measured.
