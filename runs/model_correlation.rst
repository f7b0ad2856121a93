r07: block timing models against the flat layout
=================================================

The hand-off views of run r07 (flow of commit 09fe52f, RTL of 415468e, final database with sha256 9330d008...)
hold a Liberty timing model of ``mulgara`` at the slow and the fast corner, written by ``write_timing_model`` in the
functional mode from the routed database and the corner's SPEF. A chip times the block through these models, so each
model was timed in a wrapper that brings every port of the block out, with the budgets of the integration notes
(section Port timing), and its port slacks were compared with the flat timing of the same database.

How it was run
--------------

``make model-correlation`` (flow/correlation.mk, with the scripts and the wrapper in scripts/model_correlation) runs
two sessions for each mode and corner, with 4 threads, and compares their worst setup and hold slack per port group.
The eight sessions take 80 s.

- The flat session (OpenROAD) reads the final database, the view SPEF of the corner and the committed SDC of the mode,
  with clocks propagated, on-chip variation and recovery checks, as sign-off times them.
- The model session (OpenSTA) reads ``mulgara_wrapper`` with ``mulgara`` from the corner's model, and the wrapper's SDC.
  It holds the block's clocks, uncertainties, derates, driving cell and loads, and the budgets of the table.

The block's SDC counts each budget from the clock pin of the register nearest the mean clock arrival. The timer takes
that pin's late arrival under a ``-max`` delay and its early arrival under a ``-min`` delay, for inputs and outputs
alike. The wrapper sees the clock at the block's pins, so each of its port delays moves by that arrival, which the flat
session measures and hands over. Both sides drive the clock ports with the same ``sg13g2_buf_2`` and count from the
clock's edge at the port.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - reference register
     - late (ns)
     - early (ns)
   * - clk
     - slow
     - ``u_corr/g_group[1].u_group/g_lane[5].u_lane/term_re[0]``
     - 2.618
     - 2.368
   * - clk
     - fast
     - ``u_corr/g_group[1].u_group/g_lane[0].u_lane/shadow_re[10]``
     - 1.104
     - 0.999
   * - aclk
     - slow
     - ``u_axi/ar_address_pin[10]``
     - 2.573
     - 2.328
   * - aclk
     - fast
     - ``u_axi/s_axi_rdata[11]``
     - 1.056
     - 0.955

These are the registers that sign-off names at each corner. The view SDCs name others (``u_tapctl/raw_power[5]``
and ``u_axi/s_axi_rdata[13]``), because they were written with both corners loaded.

The sign-off run on the same database lists each endpoint's worst path only. Where that path starts or ends at a
port, 38 of the 40 comparisons, its slack equals the flat session's to the last digit printed, so the view SPEF and
sign-off's own extraction time alike. The other two, the AXI inputs' setup at both corners, are hidden there:
``s_axi_rready`` reaches ``u_axi/state[0]``, whose worst path starts at a register. For this reason the flat side was
timed again rather than read from sign-off's lists.

Result
------

23 of the 40 comparisons differ by more than 50 ps, and ``make model-correlation`` fails on r07. Slacks are in ns.
The difference is the model's slack less the flat one, so a positive difference means that the model is optimistic.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - port group
     - check
     - model
     - flat
     - difference (ps)
   * - func
     - slow
     - rx inputs
     - setup
     - 0.9258
     - 0.8537
     - +72
   * - func
     - slow
     - rx inputs
     - hold
     - 0.7339
     - 0.4762
     - +258
   * - func
     - slow
     - tx outputs
     - setup
     - 1.3356
     - 1.3131
     - +22
   * - func
     - slow
     - tx outputs
     - hold
     - 0.5735
     - 0.6135
     - -40
   * - func
     - slow
     - AXI inputs
     - setup
     - 6.7213
     - 6.6338
     - +88
   * - func
     - slow
     - AXI inputs
     - hold
     - 0.8876
     - 0.6317
     - +256
   * - func
     - slow
     - AXI outputs
     - setup
     - 8.1105
     - 8.0224
     - +88
   * - func
     - slow
     - AXI outputs
     - hold
     - 0.4151
     - 0.5005
     - -85
   * - func
     - slow
     - alarms and irq
     - setup
     - 3.4936
     - 3.4172
     - +76
   * - func
     - slow
     - alarms and irq
     - hold
     - 0.5730
     - 0.6510
     - -78
   * - func
     - slow
     - scan_in
     - setup
     - 1.8279
     - 1.7804
     - +48
   * - func
     - slow
     - scan_in
     - hold
     - 0.6722
     - 0.4424
     - +230
   * - func
     - slow
     - scan_out
     - setup
     - 2.6665
     - 2.5595
     - +107
   * - func
     - slow
     - scan_out
     - hold
     - 0.4014
     - 0.4977
     - -96
   * - func
     - slow
     - resets
     - setup
     - 5.4597
     - 3.3596
     - +2100
   * - func
     - fast
     - rx inputs
     - setup
     - 2.0325
     - 1.9833
     - +49
   * - func
     - fast
     - rx inputs
     - hold
     - 0.2629
     - 0.1739
     - +89
   * - func
     - fast
     - tx outputs
     - setup
     - 2.1705
     - 2.1826
     - -12
   * - func
     - fast
     - tx outputs
     - hold
     - 0.2173
     - 0.2132
     - +4
   * - func
     - fast
     - AXI inputs
     - setup
     - 8.0821
     - 8.0271
     - +55
   * - func
     - fast
     - AXI inputs
     - hold
     - 0.3136
     - 0.2300
     - +84
   * - func
     - fast
     - AXI outputs
     - setup
     - 8.5928
     - 8.5830
     - +10
   * - func
     - fast
     - AXI outputs
     - hold
     - 0.1562
     - 0.1675
     - -11
   * - func
     - fast
     - alarms and irq
     - setup
     - 4.2958
     - 4.2865
     - +9
   * - func
     - fast
     - alarms and irq
     - hold
     - 0.2087
     - 0.2207
     - -12
   * - func
     - fast
     - scan_in
     - setup
     - 2.9484
     - 2.9089
     - +39
   * - func
     - fast
     - scan_in
     - hold
     - 0.1211
     - 0.0379
     - +83
   * - func
     - fast
     - scan_out
     - setup
     - 3.4192
     - 3.3976
     - +22
   * - func
     - fast
     - scan_out
     - hold
     - 0.1451
     - 0.1635
     - -18
   * - func
     - fast
     - resets
     - setup
     - 4.7762
     - 3.8766
     - +900
   * - shift
     - slow
     - scan_in
     - setup
     - 17.6629
     - 17.6154
     - +47
   * - shift
     - slow
     - scan_in
     - hold
     - 0.6722
     - 0.4424
     - +230
   * - shift
     - slow
     - scan_out
     - setup
     - 18.5015
     - 18.3945
     - +107
   * - shift
     - slow
     - scan_out
     - hold
     - 0.4014
     - 0.4977
     - -96
   * - shift
     - slow
     - resets
     - setup
     - 21.2947
     - 14.0323
     - +7262
   * - shift
     - fast
     - scan_in
     - setup
     - 18.7834
     - 18.7439
     - +40
   * - shift
     - fast
     - scan_in
     - hold
     - 0.1211
     - 0.0379
     - +83
   * - shift
     - fast
     - scan_out
     - setup
     - 19.2542
     - 19.2325
     - +22
   * - shift
     - fast
     - scan_out
     - hold
     - 0.1451
     - 0.1636
     - -18
   * - shift
     - fast
     - resets
     - setup
     - 20.6112
     - 17.8562
     - +2755

Both sides find each group's worst path at the same port, except the resets in the shift mode. At the slow corner
the worst paths run from ``rx_valid`` to ``u_front/rx_strobe`` and ``rx_i[12]`` to ``u_front/receive_i[12]``, from
``s_axi_rready`` to ``u_axi/state[0]`` and ``s_axi_awaddr[10]`` to ``u_axi/aw_address_pin[10]``, from ``scan_in[0]``
to ``u_rst_axi/first_stage`` (SCD) and ``scan_in[5]`` to ``u_tapctl/u_peak_list/entry_re[100]`` (SCD), and from
``u_front/tx_i[14]``, ``u_front/tx_q[4]``, ``u_axi/s_axi_rdata[15]``, ``u_axi/s_axi_rdata[19]``,
``u_tapctl/alarm_raw``, ``u_regs/irq``, ``u_regs/profile_count[11]`` (``scan_out[2]``) and
``u_corr/g_group[1].u_group/g_lane[7].u_lane/term_im[7]`` (``scan_out[7]``) to their ports.

Causes
------

Four causes account for every difference. They were separated by writing the models again in a scratch folder from
the view SPEF, in a session like the views' own, and by timing both sides with the derates left out. Written
unchanged, that session gives the views' models byte for byte.

*Derates on the input checks.* ``write_timing_model`` sets the derates aside, so an input's setup value is the
nominal data delay less the nominal insertion delay of its register's clock, plus the register's setup time. The flat
timing derates the data late and the capture clock early, so the model reads 5% of both as slack. On ``rx_valid`` at
the slow corner the flat data path takes 1.193 ns from the port and the capture clock 2.287 ns from the clock port's
driver, while the model's setup value is a nominal -0.669 ns. The share is 155 to 186 ps of setup and 127 to 154 ps
of hold on the inputs at the slow corner, and 60 to 75 ps at the fast corner.

*An ideal clock edge at writing.* The views' session drops the driving cells before it writes the models, so that a
chip's own clock driver is not counted twice. The clock pins then switch in zero time, while the budgets drive them
with an ``sg13g2_buf_2`` (0.306 ns at ``clk``, 0.361 ns at ``aclk``, slow corner). The first buffer of the clk tree,
without derates, first with the ideal edge and then with the budgets' driver::

      Cap      Slew     Delay      Time   Description
   0.0941    0.0000    0.0000    0.0000 ^ clk (in)
   0.1514    0.0736    0.1280    0.1280 ^ wire11239/X (sg13g2_buf_16)

   0.0941    0.3056    0.2248    0.2248 ^ clk (in)
   0.1514    0.0848    0.2350    0.4598 ^ wire11239/X (sg13g2_buf_16)

So the models' insertion delay is about 130 ps short at the slow corner and 40 ps at the fast. Clock-to-output arcs
read that much early, which makes the outputs' setup optimistic and their hold pessimistic, and the input checks
credit that much less clock, which works the other way. The arcs take no transition at the clock pins, so a chip's
clock edge can't correct it either.

*Output loads counted twice.* The block's SDC asks for the mean clock arrival after it sets the output loads, and the
timer reduces each net's parasitics with those loads on it. ``write_timing_model`` sets the port loads aside, but the
reduced nets keep them, and each clock-to-output table then adds the chip's load to a delay that holds the budget's
load already. Without derates and with the ideal clock edge, ``tx_i[14]`` leaves the block 3.456 ns after the edge in
the flat timing, while the model's table gives 3.559 ns at the same 22.1 fF. Reading the SPEF again after the
constraints, as sign-off does, takes out 108 ps on the tx outputs (20 fF) and 25 to 55 ps on the 10 fF outputs at the
slow corner.

*The reset bound.* The models write ``rst_n`` and ``aresetn`` as ordinary setup checks, whose value credits the
insertion delay of the synchronizer's clock (``aresetn``: -1.304 ns at the slow corner). The block bounds its resets
by half a clk period with ``set_max_delay -ignore_clock_latency``, which gives no such credit. On ``aresetn`` to
``u_rst_axi/first_stage`` the flat path arrives at 0.369 ns against 4.165 ns less 0.437 ns of setup, and the model
reads 2.1 ns more slack (0.9 ns at the fast corner). In the shift mode the reset bypass reaches every register:
``rst_n`` arrives at ``u_tapctl/u_tap_update/shadow_coef[165]`` (RESET_B) at 5.645 ns. The models, written in the
functional mode, have no arc for the bypass.

The sessions for each cause, in the functional mode (difference in ps). The first column is r07 as built. The second
reads the SPEF again after the constraints, the third also gives ``clk`` and ``aclk`` the transition of the budgets'
driver in place of the ideal edge, and the fourth also times both sides without derates.

.. list-table::
   :header-rows: 1

   * - corner
     - port group
     - check
     - as built
     - SPEF read again
     - and clock edge
     - and no derates
   * - slow
     - rx inputs
     - setup / hold
     - +72 / +258
     - +72 / +258
     - +209 / +121
     - +31 / -33
   * - slow
     - tx outputs
     - setup / hold
     - +22 / -40
     - +130 / -118
     - -14 / +12
     - -13 / +13
   * - slow
     - AXI inputs
     - setup / hold
     - +88 / +256
     - +88 / +256
     - +231 / +113
     - +45 / -33
   * - slow
     - AXI outputs
     - setup / hold
     - +88 / -85
     - +135 / -123
     - -15 / +14
     - -15 / +14
   * - slow
     - alarms and irq
     - setup / hold
     - +76 / -78
     - +131 / -118
     - -13 / +12
     - -12 / +13
   * - slow
     - scan_in
     - setup / hold
     - +48 / +230
     - +48 / +230
     - +191 / +97
     - +36 / -30
   * - slow
     - scan_out
     - setup / hold
     - +107 / -96
     - +132 / -116
     - -11 / +10
     - -11 / +11
   * - slow
     - resets
     - setup
     - +2100
     - +2100
     - +2244
     - +2226
   * - fast
     - rx inputs
     - setup / hold
     - +49 / +89
     - +49 / +89
     - +88 / +50
     - +14 / -16
   * - fast
     - tx outputs
     - setup / hold
     - -12 / +4
     - +31 / -28
     - -9 / +9
     - -9 / +9
   * - fast
     - AXI inputs
     - setup / hold
     - +55 / +84
     - +55 / +84
     - +95 / +43
     - +20 / -18
   * - fast
     - AXI outputs
     - setup / hold
     - +10 / -11
     - +30 / -27
     - -12 / +11
     - -12 / +11
   * - fast
     - alarms and irq
     - setup / hold
     - +9 / -12
     - +32 / -29
     - -9 / +8
     - -9 / +9
   * - fast
     - scan_in
     - setup / hold
     - +39 / +83
     - +39 / +83
     - +80 / +43
     - +18 / -17
   * - fast
     - scan_out
     - setup / hold
     - +22 / -18
     - +33 / -28
     - -7 / +8
     - -7 / +8
   * - fast
     - resets
     - setup
     - +900
     - +900
     - +940
     - +934

With both changes in the views' session every output group is within 15 ps, and the inputs differ by the derates'
share. Without derates on either side too, every group but the resets is within 45 ps. That remainder on the inputs is
their own ideal edge at writing, against the 0.03 ns edge of the budgets' driver.

Neither change was made to the views, which belong to the views' stage. The derates and the reset bound can't be
carried by these models, whose checks are nominal scalars, so they need margin or flat timing at the chip.

What the models leave out
-------------------------

- On-chip variation on the input checks, as above.
- Transitions at the block's pins: every arc is written at an ideal edge and takes none.
- A separate early clock-to-output delay. The latest path of each edge serves hold too. Each output here leaves one
  register through one buffer, so this costs at most 15 ps once the other causes are gone.
- The shift mode. The models are written in the functional mode, ``scan_en`` and ``test_mode`` have no arcs, and the
  reset bypass is missing. The scan ports' arcs are there, since the scan flops' checks do not depend on ``scan_en``,
  and they correlate as in the functional mode.
- The typical corner, pin limits (transition, capacitance), pulse widths and power.

Check and test
--------------

``make model-correlation`` prints the table and fails on a difference over 50 ps, a group without a path or a report
line that it can't parse. On r07 it fails with the 23 differences above. ``make test-model-correlation`` times the
fast corner's functional mode with the model as built, then with ``tx_valid``'s delay tables scaled by 1.5, and then
compares a copy of that run with one slack line made unreadable::

    func  fast   tx_outputs    setup    2.1705    2.1826      -12  ok
    scale arc: tx_valid delays times 1.5, written to .../models/mulgara_fast.lib
    func  fast   tx_outputs    setup    1.4738    2.1826     -709  OVER
    model correlation: FAIL func fast tx_outputs setup: -709 ps, model +1.4738 ns from u_mulgara/tx_valid to
    tx_valid, flat +2.1826 ns from u_front/tx_i[14]$_DFFE_PP_/Q to tx_i[14]
    model correlation: FAIL .../unparsed/func/fast/model.tsv:2: can't parse 'slack\trx_inputs\tsetup\tnone\t...'
    scaled arc: pass, the check failed the scaled arc and the unparsed line

Not checked: the typical corner, which has no model, and the functional ports in the shift mode, where ``scan_en``
blocks their paths and both clocks run at 40 ns.
