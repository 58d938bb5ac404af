.. Run record: pair evaluator region

Pair evaluator region (not kept)
================================

Aim: hold the pair evaluator on one side of the Gram memory, so that its
cost nets stop routing round or over the memory (review finding SR-5,
runs/global_route_first.rst).

Change tried (flow/placement.tcl, flow/after_global_place.tcl; reverted):
an inclusive region over the whole core width from the core's south edge to
the Gram memory's south edge (y = 464.94 um), holding all 13,039 cells of
``u_engine/pair[0]`` through global placement. The detailed placer keeps
every cell out of a region that is not its own, whatever the region's type,
and stopped with DPL-0036 on 49 port, scan-out and repair buffers that
global placement had put inside, so the region was removed again after
global placement. Flow otherwise as in the next run (clock gate driver,
antenna repair on the global routes), 5 threads.

Placement
---------

Global placement put the pair evaluator below the memory as asked (cell
area by band, um2):

==========================  ===================================  =================================
Unit                        Before (first routed run)            With the region
==========================  ===================================  =================================
pair evaluator (162,000)    south 80,882, west strip 38,175,     south 102,485, west strip 57,491,
                            channel above Gram 34,878            channel above Gram 1,784
vector input (76,000)       south 41,931, west strip 17,718      spread over four macro channels
register file (22,000)      south 21,366                         channels above Gram and BOC kernel
==========================  ===================================  =================================

The placed timing report was unchanged (setup WNS +0.015 ns on placement
parasitics) and the design area the same (1,314,109 um2, 59%).

Global route, before repair
---------------------------

==========================  ====================  ===============
Figure                      First routed run      With the region
==========================  ====================  ===============
Setup WNS (slow, flow)      -6.47 ns              -4.02 ns
Setup TNS (slow, flow)      -929 ns               -1,966 ns
Overflow (total)            47                    574
Metal4 overflow             3                     501
==========================  ====================  ===============

The worst path improved by 2.45 ns, but the total negative slack doubled
and overflow grew twelvefold. The congestion report put the overflow on
vertical Metal4 at y 700 to 800 um, x 650 to 1,100 um: the channel between
the Gram memory and the BOC kernel memory and the kernel's south pin edge.
The register file, table port and minimum compare that the region pushed
out of the south now crowd that channel, and the vector input is spread
over four channels far from its west pins.

Decision: the region is not kept and the run was stopped at global-route
repair. The flow keeps the first placement. The cure for SR-5 stays open:
a region that also holds the register file at the AXI pins and leaves
the channel above the Gram memory to the minimum compare, or a wider
channel below the Gram memory, each of which needs its own placement run.
