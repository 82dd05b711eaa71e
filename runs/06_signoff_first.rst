First whole sign-off
====================

Run: ``signoff run signoff/demod.toml -j 8`` on the layout of commit c578eaa
(RTL 51e6230), 28 minutes. The kit's extra DRC rules were left out
(``[decks] extra_rules = false``), as a release run over 10,000 cells does.

Verdict: SIGNOFF FAIL, 27 checks passed, three failed::

    FAIL structure   unread_input: apb_paddr[0], apb_paddr[1] not listed under [[allow]]
    FAIL crossings   unlisted/func: 86 crossings with no [[crossing]] entry
    ERROR record     runs/signoff.csv has no row for demod

The address bits are unread because every register is a word and the
specification ignores the byte offset, so they are listed with that reason.
The crossings are the two resets, the request, acknowledge and reset-state
synchronizers, and the held address, data and response. Each is listed with
its scheme, and ``--only structure,crossings`` then passed on the same layout.
The record needs a run with ``--record``, which record 07 gives.

Figures of this run: setup +0.518 ns (slow), hold +0.021 ns (fast), clock skew
0.254 ns, port skew 0.122 ns, DRC 0, LVS clean, IR drop 0.079%, power 45.1 mW,
utilisation 49.8%.
