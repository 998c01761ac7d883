============================================
Clock check on the final layout (2026-12-22)
============================================

The project's clock check stands in for sign-off's clocks check, whose
audit session does not finish on this design. It read the clock stage's
database with placement estimates at M5's wire values, took each arrival
midway between early and late and held the resulting skew to the whole 60
ps of the specification's budget, and measured no slew.

Changes
=======

The check now reads the final DEF with the extracted SPEF of each corner
and runs at SS, FF and TT. TT reads the SS extraction: the kit has one set
of extraction rules, the flow runs it for SS and FF alike, and the two
files of flow-6692e35 are byte for byte the same. Skew is held two ways.
The skew of arrivals midway between early and late is held to 45 ps, the
tree and clock-gate shares of the budget. The skew with the 5% derates,
the late arrival of one sink less the early arrival of another less the
spread of early and late at the node where their paths part, is held to
the whole 60 ps. The node is found by climbing the tree from every sink
through buffers and clock gates to the clock port. Clock pin slew is held
to 60 ps at TT, at registers and macros and, in a row of its own, at the
clock pins of the clock gates.

The failing cases now run on the final layout and its extraction: a
register clocked eight buffers late must give a skew miss at SS, and a
leaf buffer swapped for a BUFx2 of RVT (clkbuf_leaf_354_core_clk, 32
loads) a slew miss at TT.

Figures
=======

``make check-clock`` on the layout of flow-6692e35 (the build of main,
copied), one corner a session at 4 threads and about 6.5 GB, gave the
figures below. Each corner took about 4 minutes.

====================================  ========  ========  ========  ===========
Figure                                SS        FF        TT        Limit
====================================  ========  ========  ========  ===========
Insertion delay, latest sink          451.4 ps  319.4 ps  363.3 ps  380 ps
Skew, midway arrivals                 46.0 ps   36.0 ps   38.0 ps   45 ps
Skew with derates, common path        86.2 ps   64.7 ps   71.0 ps   60 ps
Skew with derates, no credit          107.1 ps  79.8 ps   88.0 ps   none
Port registers from the mean          20.3 ps   13.3 ps   14.4 ps   30 ps
Clock pin slew, registers and macros  65.6 ps   40.2 ps   42.7 ps   60 ps at TT
Clock pin slew, clock gates           75.6 ps   62.5 ps   65.4 ps   60 ps at TT
====================================  ========  ========  ========  ===========

The clock stage of the same layout had read 539.0 ps and 409.7 ps of
insertion delay at SS and FF on placement estimates, and a midway skew of
40.2 and 47.2 ps. The worst pair with derates parts at
clkbuf_3_0_0_core_clk at every corner, whose own spread of early and late
(20.9 ps at SS, 15.1 ps at FF, 17.1 ps at TT) is the only credit. At TT
7 of the 2,799 clock gates see more than 60 ps at their clock pins, the
worst g_port[46].u_core_port.u_sync_gate.u_cell; no register or macro
does.

``make test-check-clock`` fails both cases as it must (about 9 minutes).

Open
====

Insertion delay at SS, skew with derates at every corner, the midway skew
at SS and the slew at a clock gate at TT miss, and are listed in
signoff/pending. Sign-off's own clocks check was not run, so its reading
of clock pin slew (which pins, which edge) is not compared with this one,
and its own extraction may differ from the flow's.
