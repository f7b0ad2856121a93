r13: clock tree root cell trial
==============================

Release 1.1's run r12 missed its power target by 0.23 mW, and the census put 1.75 mW of its clock power in 80
``sg13g2_buf_16`` delay buffers. The tree builder inserts them on the free branches to balance them against the 63
gated ones, and it takes them from its root cell. r13 built the tree stage again from r12's stitched database with
four settings, each in a clone of its own:

=========  ====================================  ==============  ============  ==================  ==================
clone      settings                              delay buffers   tree power    setup after repair  hold endpoints
=========  ====================================  ==============  ============  ==================  ==================
r12        root ``sg13g2_buf_16``                80              8.66 mW       +0.014 ns           1,098
A          root ``sg13g2_buf_4``                 59              6.70 mW       +0.015 ns           1,175
B          root ``sg13g2_buf_8``                 74              7.35 mW       +0.003 ns           1,068
C, D       ``-no_insertion_delay``               none            stopped       stopped             stopped
=========  ====================================  ==============  ============  ==================  ==================

The hold endpoints are those that the stage's hold repair found short. The tree power is an estimate at the tree
stage: the typical corner, placement parasitics and r12's workload activity
on every net whose name the new tree kept. The same estimate gave 8.66 mW for r12's tree, against 8.53 mW in
sign-off. The builder's ``-delay_buffer_derate 0`` changed nothing. With ``-no_insertion_delay`` the builder balances
nothing at all, and the stage stopped when no leaf of the ``clk`` tree lay within 40 ps of its mean for the SRAMs.

Clone B was kept, since its tree stays nearest r12's in depth and hold repair. It was taken on to GDS at 6 threads,
and ``signoff run --only power`` on its final database gave 20.58 mW. ``sg13g2_buf_8`` is now the root cell
(commit efa257a).

The same run showed two faults in the route repair, which then held a first root trim:

- The trim timed its edits on the placement estimate, which put ``clk`` 21 ps earlier for a larger delay cell where the
  routed design moved by 149 ps. The trim now times each edit with the extracted parasitics and the long root wire as
  a lumped load (commit 379a7e3).
- A second extraction in one session gave the slow corner 13.6% more capacitance than the first. Each corner's
  ``adjust_rc`` scales the values by its factor over the previous call's, though ``extract_parasitics`` has reset
  them, so the second corner of every two-corner extraction gets 0.88/1.12 of nominal capacitance in place of 0.88.
  ``signoff`` extracts on its own and is not affected. The flow now extracts once in each session, and the fault is
  listed among the open items.
