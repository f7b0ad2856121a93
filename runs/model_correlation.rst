r07: block timing models against the flat layout
=================================================

The hand-off views hold a Liberty timing model of ``mulgara`` at the slow and the fast corner, written by
``write_timing_model`` in the functional mode from the routed database and the corner's SPEF. A chip times the block
through these models, so each model is timed in a wrapper that brings every port of the block out, with the budgets
of the integration notes (section Port timing), and its port slacks are compared with the flat timing of the same
database.

Run r07 is the build of commit 09fe52f (RTL of 415468e, final database with sha256 9330d008...). Its models failed the
comparison on 23 of 40 rows. The views were then written again from the same database with flow/scripts/views_corner.tcl
as changed here, and the comparison was changed to judge the models without derates. Run r08, the clean-clone run of
commit ce7ea1d, stopped in repair_route (RSZ-0074, a net whose tree could not be built from the global routes) and
wrote no final database, so the results after the fixes are on r07's database too.

How it is run
-------------

``make model-correlation`` (flow/correlation.mk, with the scripts and the wrapper in scripts/model_correlation) runs
three sessions for each mode and corner and compares their worst setup and hold slack per port group.

- The flat session (OpenROAD) reads the final database, the view SPEF of the corner and the committed SDC of the mode,
  with clocks propagated, on-chip variation and recovery checks, as sign-off times them. It times the port groups
  once as signed off and once more with the derates set aside.
- The model sessions (OpenSTA) read ``mulgara_wrapper`` with ``mulgara`` from the corner's model, and the wrapper's
  SDC, which holds the block's clocks, uncertainties, derates, driving cell and loads, and the port budgets. One
  session sets the derates aside and the other keeps them.

The sessions without derates are compared and held to 50 ps. The models are nominal by construction, and a chip
applies its own on-chip variation to a macro's arcs, so this comparison judges what the models hold. The difference
with derates on both sides is printed for information, since it is the margin a chip must keep on top of its own
derates. The twelve sessions take 110 s with 3 threads.

The block's SDC counts each budget from the clock pin of the register nearest the mean clock arrival. The timer takes
that pin's late arrival under a ``-max`` delay and its early arrival under a ``-min`` delay, for inputs and outputs
alike. The wrapper sees the clock at the block's pins, so each of its port delays moves by that arrival, which the flat
session measures for each timing and hands over. Both sides drive the clock ports with the same ``sg13g2_buf_2`` and
count from the clock's edge at the port.

=====  ======  ============================================================  =======  =====  =====
clock  corner  reference register                                            nominal  late   early
=====  ======  ============================================================  =======  =====  =====
clk    slow    ``u_corr/g_group[1].u_group/g_lane[5].u_lane/term_re[0]``     2.493    2.618  2.368
clk    fast    ``u_corr/g_group[1].u_group/g_lane[0].u_lane/shadow_re[10]``  1.052    1.104  0.999
aclk   slow    ``u_axi/ar_address_pin[10]``                                  2.451    2.573  2.328
aclk   fast    ``u_axi/s_axi_rdata[11]``                                     1.005    1.056  0.955
=====  ======  ============================================================  =======  =====  =====

Arrivals are in ns, nominal without derates, late and early with them. These are the registers that sign-off names
at each corner. The view SDCs name others (``u_tapctl/raw_power[5]`` and ``u_axi/s_axi_rdata[13]``), because they
were written with both corners loaded.

The sign-off run on the same database lists each endpoint's worst path only. Where that path starts or ends at a
port, 38 of the 40 comparisons, its slack equals the flat session's to the last digit printed, so the view SPEF and
sign-off's own extraction time alike. The other two, the AXI inputs' setup at both corners, are hidden there, since
``s_axi_rready`` reaches ``u_axi/state[0]``, whose worst path starts at a register. For this reason the flat side is
timed again rather than read from sign-off's lists.

Result on r07 as built
----------------------

With derates on both sides, as the check then compared them, 23 of the 40 comparisons differed by more than 50 ps and
``make model-correlation`` failed. Slacks are in ns. The difference is the model's slack less the flat one, so a
positive difference means that the model is optimistic.

=====  ======  ==============  =====  ========  ========  ==========
mode   corner  port group      check  model     flat      difference
=====  ======  ==============  =====  ========  ========  ==========
func   slow    rx inputs       setup  0.9258    0.8537    +72
func   slow    rx inputs       hold   0.7339    0.4762    +258
func   slow    tx outputs      setup  1.3356    1.3131    +22
func   slow    tx outputs      hold   0.5735    0.6135    -40
func   slow    AXI inputs      setup  6.7213    6.6338    +88
func   slow    AXI inputs      hold   0.8876    0.6317    +256
func   slow    AXI outputs     setup  8.1105    8.0224    +88
func   slow    AXI outputs     hold   0.4151    0.5005    -85
func   slow    alarms and irq  setup  3.4936    3.4172    +76
func   slow    alarms and irq  hold   0.5730    0.6510    -78
func   slow    scan_in         setup  1.8279    1.7804    +48
func   slow    scan_in         hold   0.6722    0.4424    +230
func   slow    scan_out        setup  2.6665    2.5595    +107
func   slow    scan_out        hold   0.4014    0.4977    -96
func   slow    resets          setup  5.4597    3.3596    +2100
func   fast    rx inputs       setup  2.0325    1.9833    +49
func   fast    rx inputs       hold   0.2629    0.1739    +89
func   fast    tx outputs      setup  2.1705    2.1826    -12
func   fast    tx outputs      hold   0.2173    0.2132    +4
func   fast    AXI inputs      setup  8.0821    8.0271    +55
func   fast    AXI inputs      hold   0.3136    0.2300    +84
func   fast    AXI outputs     setup  8.5928    8.5830    +10
func   fast    AXI outputs     hold   0.1562    0.1675    -11
func   fast    alarms and irq  setup  4.2958    4.2865    +9
func   fast    alarms and irq  hold   0.2087    0.2207    -12
func   fast    scan_in         setup  2.9484    2.9089    +39
func   fast    scan_in         hold   0.1211    0.0379    +83
func   fast    scan_out        setup  3.4192    3.3976    +22
func   fast    scan_out        hold   0.1451    0.1635    -18
func   fast    resets          setup  4.7762    3.8766    +900
shift  slow    scan_in         setup  17.6629   17.6154   +47
shift  slow    scan_in         hold   0.6722    0.4424    +230
shift  slow    scan_out        setup  18.5015   18.3945   +107
shift  slow    scan_out        hold   0.4014    0.4977    -96
shift  slow    resets          setup  21.2947   14.0323   +7262
shift  fast    scan_in         setup  18.7834   18.7439   +40
shift  fast    scan_in         hold   0.1211    0.0379    +83
shift  fast    scan_out        setup  19.2542   19.2325   +22
shift  fast    scan_out        hold   0.1451    0.1636    -18
shift  fast    resets          setup  20.6112   17.8562   +2755
=====  ======  ==============  =====  ========  ========  ==========

Both sides find each group's worst path at the same port, except the resets in the shift mode. At the slow corner
the worst paths run from ``rx_valid`` to ``u_front/rx_strobe`` and ``rx_i[12]`` to ``u_front/receive_i[12]``, from
``s_axi_rready`` to ``u_axi/state[0]`` and ``s_axi_awaddr[10]`` to ``u_axi/aw_address_pin[10]``, from ``scan_in[0]``
to ``u_rst_axi/first_stage`` (SCD) and ``scan_in[5]`` to ``u_tapctl/u_peak_list/entry_re[100]`` (SCD), and from
``u_front/tx_i[14]``, ``u_front/tx_q[4]``, ``u_axi/s_axi_rdata[15]``, ``u_axi/s_axi_rdata[19]``,
``u_tapctl/alarm_raw``, ``u_regs/irq``, ``u_regs/profile_count[11]`` (``scan_out[2]``) and
``u_corr/g_group[1].u_group/g_lane[7].u_lane/term_im[7]`` (``scan_out[7]``) to their ports.

Causes
------

Four causes account for every difference. They were separated by writing the models again in a scratch folder in a
session like the views' own and by timing both sides with the derates left out.

*Derates on the input checks.* ``write_timing_model`` sets the derates aside, so an input's setup value is the
nominal data delay less the nominal insertion delay of its register's clock, plus the register's setup time. The flat
timing derates the data late and the capture clock early, so the model reads 5% of both as slack. On ``rx_valid`` at
the slow corner the flat data path takes 1.193 ns from the port and the capture clock 2.287 ns from the clock port's
driver, while the model's setup value is a nominal -0.669 ns. The share is 155 to 186 ps of setup and 127 to 154 ps
of hold on the inputs at the slow corner, and 60 to 75 ps at the fast corner.

*An ideal clock edge at writing.* The views' session drops the driving cells before it writes the models, so that a
chip's own clock driver is not counted twice. The clock pins then switched in zero time, while the budgets drive them
with an ``sg13g2_buf_2``. The first buffer of the clk tree, without derates, first with the ideal edge and then with
the budgets' driver::

      Cap      Slew     Delay      Time   Description
   0.0941    0.0000    0.0000    0.0000 ^ clk (in)
   0.1514    0.0736    0.1280    0.1280 ^ wire11239/X (sg13g2_buf_16)

   0.0941    0.3056    0.2248    0.2248 ^ clk (in)
   0.1514    0.0848    0.2350    0.4598 ^ wire11239/X (sg13g2_buf_16)

So the models' insertion delay was about 130 ps short at the slow corner and 40 ps at the fast. Clock-to-output arcs
read that much early, and the input checks credited that much less clock. The arcs take no transition at the clock
pins, so a chip's clock edge can't correct it.

*Output loads counted twice.* The block's SDC asks for the mean clock arrival after it sets the output loads, and the
timer reduces each net's parasitics with those loads on it. ``write_timing_model`` sets the port loads aside, but the
reduced nets keep them, and each clock-to-output table then adds the chip's load to a delay that holds the budget's
load already. Without derates and with the ideal clock edge, ``tx_i[14]`` left the block 3.456 ns after the edge in
the flat timing, while the model's table gave 3.559 ns at the same 22.1 fF, 108 ps more on the tx outputs (20 fF) and
25 to 55 ps on the 10 fF outputs at the slow corner.

*The reset bound.* The models write ``rst_n`` and ``aresetn`` as ordinary setup checks, whose value credits the
insertion delay of the synchronizer's clock (``aresetn``: -1.304 ns at the slow corner). The block bounds its resets
by half a clk period with ``set_max_delay -ignore_clock_latency``, which gives no such credit. On ``aresetn`` to
``u_rst_axi/first_stage`` the flat path arrives at 0.369 ns against 4.165 ns less 0.437 ns of setup, and the model
reads 2.1 ns more slack (0.9 ns at the fast corner). In the shift mode the reset bypass reaches every register, and
``rst_n`` arrives at ``u_tapctl/u_tap_update/shadow_coef[165]`` (RESET_B) at 5.645 ns. The models, written in the
functional mode, have no arc for the bypass.

Fixes
-----

The views' session (flow/scripts/views_corner.tcl) now gives ``clk`` and ``aclk`` the transition that the SDC's
driving cell gives at each pin, in place of the driving cell. It sets the cell on the two clock ports, reads the
transitions, clears the cell and sets them with ``set_input_transition``, so the arcs hold the first buffer's real
switching and none of the driver's delay. OpenSTA has no command that removes a driving cell, and a driving cell
outranks an input transition, so the cell is cleared through the command beneath ``set_driving_cell``. The session
then reads the corner's SPEF again after the constraints, as sign-off does, so that no reduced net keeps a budget
load. Its log at the two corners::

   views: clk transition min rise 0.305592 min fall 0.250313 max rise 0.305592 max fall 0.250313 ns
   views: aclk transition min rise 0.361292 min fall 0.296726 max rise 0.361292 max fall 0.296726 ns
   views: clk transition min rise 0.109079 min fall 0.088862 max rise 0.109079 max fall 0.088862 ns
   views: aclk transition min rise 0.122750 min fall 0.099814 max rise 0.122750 max fall 0.099814 ns

The derates on the input checks can't be carried by these models, whose checks are nominal scalars. The comparison
therefore judges the models without derates on both sides and prints the derated difference for information.

The reset bound can't be carried either. The resets stay in the table, marked ``reset``, and are not held to 50 ps.
A reset fails only where the model reads more than 50 ps less slack than the flat timing, which the reset bound does
not explain, and it must have a path on both sides like every other group.

Result after the fixes
----------------------

On r07's database with the rebuilt models (sha256 dd556448... slow, 83ff611c... fast), every group but the resets is
within 45 ps without derates, and ``make model-correlation`` passes::

   model correlation: pass, 36 comparisons within 50 ps and 4 reset comparisons as the reset bound explains

The columns model, flat and difference are without derates. The last column is the difference with the wrapper's 5%
derates on the model and the flat sign-off timing, in ps, for information.

=====  ======  ==============  =====  ========  ========  ==========  =============
mode   corner  port group      check  model     flat      difference  with derates
=====  ======  ==============  =====  ========  ========  ==========  =============
func   slow    rx inputs       setup  1.1982    1.1672    +31         +209
func   slow    rx inputs       hold   0.7334    0.7668    -33         +121
func   slow    tx outputs      setup  1.3653    1.3782    -13         -14
func   slow    tx outputs      hold   0.6611    0.6484    +13         +12
func   slow    AXI inputs      setup  7.0012    6.9566    +45         +231
func   slow    AXI inputs      hold   0.8800    0.9128    -33         +113
func   slow    AXI outputs     setup  8.0499    8.0647    -15         -15
func   slow    AXI outputs     hold   0.5437    0.5295    +14         +14
func   slow    alarms and irq  setup  3.4698    3.4821    -12         -13
func   slow    alarms and irq  hold   0.7005    0.6879    +13         +12
func   slow    scan_in         setup  2.1094    2.0732    +36         +191
func   slow    scan_in         hold   0.6751    0.7056    -30         +97
func   slow    scan_out        setup  2.6131    2.6241    -11         -11
func   slow    scan_out        hold   0.5371    0.5265    +11         +10
func   slow    resets          setup  5.6035    3.3772    +2226       +2244
func   fast    rx inputs       setup  2.1277    2.1133    +14         +88
func   fast    rx inputs       hold   0.2808    0.2965    -16         +50
func   fast    tx outputs      setup  2.1974    2.2063    -9          -9
func   fast    tx outputs      hold   0.2361    0.2271    +9          +9
func   fast    AXI inputs      setup  8.1774    8.1574    +20         +95
func   fast    AXI inputs      hold   0.3280    0.3461    -18         +43
func   fast    AXI outputs     setup  8.5868    8.5985    -12         -12
func   fast    AXI outputs     hold   0.1903    0.1789    +11         +11
func   fast    alarms and irq  setup  4.3014    4.3100    -9          -9
func   fast    alarms and irq  hold   0.2435    0.2349    +9          +8
func   fast    scan_in         setup  3.0459    3.0281    +18         +80
func   fast    scan_in         hold   0.1379    0.1553    -17         +43
func   fast    scan_out        setup  3.4152    3.4222    -7          -7
func   fast    scan_out        hold   0.1831    0.1748    +8          +8
func   fast    resets          setup  4.8167    3.8831    +934        +940
shift  slow    scan_in         setup  17.9444   17.9082   +36         +191
shift  slow    scan_in         hold   0.6751    0.7056    -30         +97
shift  slow    scan_out        setup  18.4481   18.4591   -11         -12
shift  slow    scan_out        hold   0.5371    0.5265    +11         +10
shift  slow    resets          setup  21.4385   14.3011   +7137       +7406
shift  fast    scan_in         setup  18.8809   18.8631   +18         +80
shift  fast    scan_in         hold   0.1379    0.1553    -17         +43
shift  fast    scan_out        setup  19.2502   19.2572   -7          -7
shift  fast    scan_out        hold   0.1831    0.1748    +8          +8
shift  fast    resets          setup  20.6517   17.9529   +2699       +2795
=====  ======  ==============  =====  ========  ========  ==========  =============

The flat timing with derates equals r07's flat column to the last digit, so the database and extraction are the same.
Without derates and at the slow corner, ``tx_i[14]`` now leaves the block 3.570 ns after the edge at ``clk`` in the
flat timing and 3.593 ns in the model::

   0.0941    0.3056    0.2248    0.2248 ^ clk (in)                              flat
             0.1606    0.0010    3.7948 ^ tx_i[14] (out)
   0.0941    0.3077    0.2148    0.2148 ^ clk (in)                              model
   0.0221    0.1607    3.5929    3.8077 ^ u_mulgara/tx_i[14] (mulgara)

The outputs are within 15 ps with or without derates, since a chip's derates on the clock-to-output arcs match the
flat ones. The inputs' remainder without derates, up to 45 ps, is their own ideal edge at writing against the 0.03 ns
edge of the budgets' driver.

Margin with derates
-------------------

With derates on both sides the models remain optimistic on the inputs, by the derates' share of the data path and the
capture clock. When you time the block through its models with your own 5% derates, keep this margin on the input
ports or time them flat:

======  ====================  ==================  =================
corner  input groups          setup (ps)          hold (ps)
======  ====================  ==================  =================
slow    rx, AXI, scan_in      191 to 231          97 to 121
fast    rx, AXI, scan_in      80 to 95            43 to 50
======  ====================  ==================  =================

The resets read 0.9 to 2.2 ns more slack in the models in the functional mode and 2.7 to 7.4 ns in the shift mode.
Time them from the flat netlist, the view SPEF and the view SDC.

What the models leave out
-------------------------

- On-chip variation on the input checks, as above.
- The reset bound, which counts without clock latency, and the reset bypass of the shift mode.
- Transitions at the block's data pins. The clock pins' arcs are written at the transition of an ``sg13g2_buf_2``
  and the data pins' at an ideal edge, and no arc takes the transition that the chip gives.
- A separate early clock-to-output delay. The latest path of each edge serves hold too. Each output here leaves one
  register through one buffer, so this costs at most 15 ps.
- The shift mode. The models are written in the functional mode, and ``scan_en`` and ``test_mode`` have no arcs. The
  scan ports' arcs are there, since the scan flops' checks do not depend on ``scan_en``, and they correlate as in the
  functional mode.
- The typical corner, pin limits (transition, capacitance), pulse widths and power.

Check and test
--------------

``make model-correlation`` prints the table and fails on a difference over 50 ps without derates in any group but the
resets, on a reset that the model times more than 50 ps pessimistic, on a group without a path on either side or in
either timing, and on a report line that it can't parse. ``make test-model-correlation`` times the fast corner's
functional mode with the model as built, then with ``tx_valid``'s delay tables scaled by 1.5, then compares a copy of
that run with one slack line made unreadable, and a copy of the first run with the resets' model slack set to
-1 ns::

   func  fast   tx_outputs    setup    2.1974    2.2063       -9  ok                       -9
   func  fast   tx_outputs    setup    1.5331    2.2063     -673  OVER                   -707
   model correlation: FAIL func fast tx_outputs setup: -673 ps, model +1.5331 ns from u_mulgara/tx_valid to
   tx_valid, flat +2.2063 ns from u_front/tx_i[14]$_DFFE_PP_/Q to tx_i[14]
   model correlation: FAIL .../unparsed/func/fast/model_nominal.tsv:2: can't parse 'slack\trx_inputs\tsetup\tnone\t...'
   model correlation: FAIL func fast resets setup: -4883 ps, the model reads less slack than the flat timing, which
   the reset bound does not explain, ...
   scaled arc: pass, the check failed the scaled arc, the unparsed line and the pessimistic reset

``make check-views`` passes on the rebuilt views (56 checks), and ``make test-check-views`` passes on them too (45
bad copies each failed with their finding).

What was not run
----------------

- The views rule itself. The three views scripts were run by hand, with the rule's settings and 3 threads, into a
  folder of their own, since the views stage of build/ belongs to the flow run going on there. The views in build/
  are still r07's and were not compared again.
- Sign-off on the rebuilt views, and any stage on r08, which has no final database.
- The typical corner, which has no model, and the functional ports in the shift mode, where ``scan_en`` blocks their
  paths and both clocks run at 40 ns.
