.. Run record: SDC views without the sign-off helper

SDC views without the sign-off helper
=====================================

The delivered SDC views were copies of the block's constraint files. These
source the sign-off command's SDC helper (``/opt/signoff/sdc.tcl``) and
take the reference of every port delay from its ``at_mean_arrival``, so a
receiver's timer, which has no such file, stopped at the first line of
each view.

On a built tree ``at_mean_arrival`` returns ``-clock CLOCK -reference_pin
PIN``, with PIN the clock pin of the register whose arrival lies nearest
the mean arrival of the clock's registers, memories left out, at every
corner of the session. A reference pin was kept rather than a latency
figure, because its arrival is that of each corner and of each early or
late analysis, while a fixed figure holds at one corner only. The port
delay from the ideal edge instead (``-clock clk`` alone) moves every
``clk`` port by the clock latency, about 2.4 ns at the slow corner.

``flow/sdc_view.tcl`` now reads each signed-off file with the helper in an
OpenROAD session on the final database with the slow, typical and fast
corners loaded together, and writes the view with the ``source`` line left
out and the helper's register named. ``scripts/check_sdc.tcl`` (``make
views-check-sdc``) reads each view in plain OpenSTA with the timing
netlist, the three SPEF files and the kit's Liberty, with every ``source``
refused, and compares the worst setup and hold slack of the mode and of
every port at each corner with the signed-off constraints timed with the
helper on the database.

Run views_sdc
-------------

``make -j1 VIEWS_THREADS=3 views``, then ``views-check`` and
``views-check-fault`` on the final database of run signoff_seventh
(43 min). The views flow named these registers in both modes::

    sdc_view: clk from u_engine/tap_capture[1].word[39]$_DFF_P_/CLK, +3.7 ps at slow, +0.1 ps at typ, -3.1 ps at fast from the mean
    sdc_view: s_axi_aclk from u_regfile/transaction_index[6]$_DFFE_PP_/CLK, +2.9 ps at slow, +2.2 ps at typ, +2.4 ps at fast from the mean

Both views read alone and matched the signed-off constraints to 0.001 ps
on every slack, 281 ports in the functional mode and 279 in shift. The
planted faults gave::

    FAIL  bad_func.sdc does not read alone: line 5 sources /opt/signoff/sdc.tcl, which is no delivered view
    FAIL  slow hold slack of the mode is -1.916862 ns in the view and 0.037840 ns signed off

Every other check of the views passed as before.

The view against sign-off
-------------------------

Sign-off times each corner in a session of its own, in which the helper
picks the register nearest the mean at that corner alone. The view was
compared with such single-corner sessions, each corner's signed-off
constraints with the helper against the view, all with
``scripts/check_sdc.tcl`` (``CHECK_CORNERS`` set to one corner). The worst
slacks are listed below for the slow corner, and the table after it gives
the largest difference of a port slack at each corner in the functional
mode.

=========  =========================  ==========================  ==========================
Mode       Slow, signed off (ns)      Slow, view (ns)             Slow, plain OpenSTA (ns)
=========  =========================  ==========================  ==========================
``func``   +0.102539 / +0.037840      +0.102539 / +0.037840       +0.102539 / +0.037840
``shift``  +18.155133 / +0.037821     +18.155133 / +0.037821      +18.155133 / +0.037821
=========  =========================  ==========================  ==========================

The first column is the OpenROAD session on the database, as sign-off
reads it, and the last the same constraints and helper in plain OpenSTA
on the netlist. Each entry is setup / hold.

=================================  ===========  ===========  ===========
Port slacks, view less signed off  Slow (ps)    Typ (ps)     Fast (ps)
=================================  ===========  ===========  ===========
``clk`` ports                      3.95         0.07         3.27
``s_axi_aclk`` ports               1.00         4.34         2.93
=================================  ===========  ===========  ===========

The sign of each difference follows the side of the mean on which the
view's register lies, so the view is optimistic on some port checks by as
much as it is pessimistic on others. In plain OpenSTA the helper has no
database to name the memories, counts their clock pins among the registers
and picks other registers again (at the slow corner
``u_engine/tap_capture[1].word[21]$_DFF_P_/CLK``), and the port slacks
then differ from the view's by up to 4.84 ps.

Not run: the views flow with ``VIEWS_PARASITICS=estimate``, and any timer
other than OpenSTA on the views. The functional view keeps the block's
``FLOW_SCAN_FREE`` switch, which a receiver leaves unset.
