top-1500-cts-01: three tries at the grade's top clock skew
==========================================================

This run was made at 667 ps. The grade has since moved to 666 ps, the period
at which its testbench cases can be made (constraints document, section
Speed grades); its figures here are history.

The grade's top has a clock skew of 47.9 ps by the sign-off figure, as
release 1.2's had 47.2 ps, which is 7% of the 667 ps period. We read where
it comes from and tried three changes to the tree, each on the grade's
placement of top-1500-route-01 and judged at the tree builder's own report,
before routing.

On the placed tree the top's 10,273 registers (macros and engines aside)
arrive at the slow corner, as the mean of the early and late edge, between
404.1 and 436.5 ps; 1% to 99% of them lie between 410.3 and 427.8 ps. At
global route the earliest are the control port's counters under the north
pins (438 ps at about y 279 um) and the latest the watch table's stage 1
and 2 registers (511 to 513 ps). The tree builder reports::

  [WARNING CTS-0912] The tree of core_clk has a skew of 36.8 ps, and routing may add 27.7 ps.

==========================================  ==================  =========
Tree                                        Tree's own skew     Verdict
==========================================  ==================  =========
the grade's (``-max_skew 25``)              36.8 ps             kept
skew bound 12 ps (``-max_skew 12``)         36.5 ps             no gain
built without looking at the data paths     42.6 ps             worse
the placed tree evened out afterwards       111.8 ps to 136.1   undone
(macros included)                           ps in the round     by the
                                                                tool
==========================================  ==================  =========

The bound is not what holds the tree: it reserves about 52 ps for legalizing
and routing and reports that no bound under about 61 ps leaves room, so a
tighter bound builds the same tree. The tree's depth is set by the engines:
the top's registers must arrive with the engines' registers, 295 ps behind
each engine's clock pin at the slow corner, so the top's tree is about
430 ps deep. Neither try was carried to routing, and the grade keeps the
tree of top-1500-route-01. What the skew costs is in the sign-off slack,
which times every path with its own clock arrivals: on the two worst paths
the capturing register is clocked about 33 ps before the launching one,
after the common part of their clock paths is credited (constraints
document, section Speed grades).

Not tried: a shorter tree inside the engine, which would move the balance
between the levels that the engine's port budgets rest on.
