.. Run record: first detailed route

First detailed route
====================

The repaired global route (setup WNS -3.70 ns, TNS -461 ns and hold
-0.83 ns at global-route parasitics, 87 overflows left to the router) went
to the flow's detailed router on 14 threads. It began with 19,926
violations, was down to 5,128 after the first optimization iteration and
reached none after 1,130 s:

::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 3554787 um.
    Total number of vias = 383849.

The flow's antenna check then found 238 nets over the kit's ratios, and its
repair inserted 475 diodes and routed again. In the crowded channels at the
west ends of the macro rows the router went from 7,305 violations to 195
over eleven iterations of about three minutes each, with the count falling
by a few each time. The run was stopped, and the route step now leaves out
the repair after detailed routing, so the antenna violations stand for the
sign-off run to count. Antenna repair belongs after global routing, with a
margin, once the channels have room (review finding SR-5).
