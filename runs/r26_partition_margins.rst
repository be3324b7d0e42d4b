==========================================
 Run r26: the partition's margins, stopped
==========================================

A development run of the partition from its placement on r20's floorplan,
with three threads, beside the release run r24 and the development run r25.
It tried stage margins of 65 / 50 / 20 ps in place of 60 / 45 / 15 ps, the
largest losses of r09, r11 and r20 rounded up to 5 ps (r20: 62.5, over 45.3
and 18.6 ps), each stage repairing to its margin.

============== ============== ============== ==========================
Stage          r24 WNS (ps)   r26 WNS (ps)   r26 cells, utilization
============== ============== ============== ==========================
placement      +59.9          +64.9          61,880, 52.28%
clock tree     +45.0          +49.0          62,972, 52.97%
global route   +15.1          +20.1          63,027, 53.00%
============== ============== ============== ==========================

Each stage reached its new target within 1 ps, with 16 to 10 more cells
than r24. Detailed routing (18.3 GB) was then stopped by the kernel's
out-of-memory killer while r24's sign-off of the partition and r25's
detailed route ran beside it, and a second start from global route was
stopped by hand so that r25's ECO could run. No routed figure and no
correlation exist, so the partition's margins on main stay 60 / 45 / 15 ps,
and r24's 1 / 0 / 2 ends over them (worst 62.5 / 42.8 / 17.8 ps) stand.
