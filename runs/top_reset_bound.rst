Reset pins into the other clock domain
======================================

Timing of the top's synthesized netlist against its constraints showed two paths that could never pass.
Each reset pin also clears the other domain's copy of its reset directly (``core_rst_n`` the fabric side's view of the core reset, ``ahb_hresetn`` the core side's view of the fabric reset).
The constraints bounded every path between the clocks to one core period, and that bound also took in the 1.5 ns input delay of ``ahb_hresetn``, so the path could never meet it (-383 ps as reported with commit aa483d6).

The fix (commit aa483d6) bounds each such path from its pin to the other clock with the outside budget added, 1,111 + 1,500 = 2,611 ps in ``func`` and 1,111 + 3,000 = 4,111 ps in ``shift``, each with its written reason.
The early run then passed its constraint checks (SIGNOFF PARTIAL).
Slack with parasitics is not measured until the top is placed and routed.
