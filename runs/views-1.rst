views-1: hand-off views of route-5 from a clean checkout
========================================================

``make views`` and ``make check_views`` ran in a clean clone at commit
``2819806`` on the route-5 layout that the same clone had built, with
``RUN=route-5`` and ``SIGNOFF_TIMING`` pointing at the timing reports of
``signoff-6a`` (the same layout). ``make views`` took 8 min 18 s and ``make
check_views``, with its seven self-tests, 4 min 8 s, beside a whole sign-off
run. Every check passed:

::

   check_views: PASS arcs: 24 rows, largest residual -5.3 ps (fft1_q[7] clock-to-output max SS) against 15 ps, each the views' slack less Slack sign-off
   check_views: PASS corners: max clock-to-output of dm1_credit is 250.5 ps fast and 426.2 ps slow
   check_views: PASS

Manifest
--------

The views are not committed. Their checksums, from ``MANIFEST``:

=========== ============= ==================
View        File          SHA-256 (first 12)
=========== ============= ==================
GDS         sct.gds       f28af24489e6
LEF         sct.lef       35304ef01f19
Liberty SS  sct_slow.lib  5a1b4928533c
Liberty FF  sct_fast.lib  8188b06df73d
Netlist     sct.v         1fff5c5386c9
SPEF        sct.spef      5223c37e0415
SDC func    sct_func.sdc  132366277b8c
SDC shift   sct_shift.sdc ddd91da2cc73
=========== ============= ==================

Views against sign-off
----------------------

The worst port of each interface, timed with the Liberty views and the
hand-off SDC in OpenSTA, against sign-off's slack on the flat layout
(``arcs.txt``):

=============  ===================  ======  ==========  =============  ===============
Port           Check                Corner  Views (ps)  Sign-off (ps)  Difference (ps)
=============  ===================  ======  ==========  =============  ===============
adc1_i[2]      setup                SS      97.8        101.3          -3.5
adc1_i[2]      setup                FF      239.8       242.8          -3.0
adc0_i[5]      hold                 SS      73.2        68.6           +4.6
adc0_i[5]      hold                 FF      24.8        21.8           +3.0
fft1_q[7]      clock-to-output max  SS      129.2       134.5          -5.3
fft1_valid     clock-to-output max  FF      286.5       288.1          -1.6
fft1_i[0]      clock-to-output min  SS      141.5       140.0          +1.5
fft1_q[12]     clock-to-output min  FF      56.9        56.4           +0.5
dm1_d_q[3]     setup                SS      3.6         2.7            +0.9
dm1_d_q[3]     setup                FF      108.8       108.1          +0.7
dm1_replay     hold                 SS      51.2        51.2           -0.0
dm1_replay     hold                 FF      19.0        19.5           -0.5
dm1_credit     clock-to-output max  SS      90.6        93.6           -3.1
dm1_credit     clock-to-output max  FF      171.4       173.0          -1.5
dm0_credit     clock-to-output min  SS      92.7        90.9           +1.8
dm0_credit     clock-to-output min  FF      36.6        35.2           +1.4
cfg_wdata[20]  setup                SS      2333.5      2334.1         -0.6
cfg_wdata[20]  setup                FF      2407.8      2407.3         +0.5
cfg_wdata[10]  hold                 SS      42.4        42.5           -0.1
cfg_wdata[10]  hold                 FF      14.9        15.2           -0.3
cfg_rdata[16]  clock-to-output max  SS      2203.7      2205.6         -1.9
cfg_rdata[16]  clock-to-output max  FF      2352.8      2354.1         -1.3
cfg_rdata[2]   clock-to-output min  SS      148.6       145.5          +3.1
cfg_rdata[0]   clock-to-output min  FF      68.9        67.2           +1.6
=============  ===================  ======  ==========  =============  ===============

The hand-off SDC counts each budget from the reference register's late
arrival for maximum delays and its early arrival for minimum delays, as
sign-off does, measured on the delivered SPEF (core_clk 296.9 / 251.4 ps at
SS, 197.8 / 170.0 ps at FF). The remaining differences of up to 5.3 ps come
from the router's extraction, which the views and their SPEF carry, against
sign-off's own.

Each reset port has only a setup arc in the views, counted from the clock
pin, so a top that applies sign-off's bound to the views reads ``core_rst_n``
247.8 ps better than sign-off at SS (163.4 ps at FF) and ``cfg_rst_n`` 43.8 ps
better (28.6 ps at FF). The hand-off SDC and ``doc/integration.rst`` say what
the top must apply.
