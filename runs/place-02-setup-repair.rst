Setup repair at placement
=========================

The first placement of the full RTL (``place-01``) ran timing-driven global placement, port buffers
and design repair, but no setup repair. It missed by 76.2 ps with 1,198 failing endpoints:

====================================  =========  ========  ===========
Path group (start unit to end unit)   Endpoints  Worst     TNS
====================================  =========  ========  ===========
cmd_wq_ready to u_write_buffer        7          -76.2     -250.2
fab_rd_ready to u_read_return         45         -66.9     -2,034.0
u_write_buffer to u_write_buffer      66         -62.6     -2,681.2
fab_wr_addr to u_hazard               953        -53.4     -11,434.7
u_write_buffer to u_encoder           50         -53.3     -1,032.8
u_marks to u_registers                28         -32.6     -240.1
====================================  =========  ========  ===========

Most of it is fan-out: a ready or an address pin reaches about a thousand enables or compares. The
placement step now runs ``repair_timing -setup`` after design repair and before legalization:

::

   [INFO RSZ-0094] Found 291 endpoints with setup violations.
   [INFO RSZ-0051] Resized 35188 instances: 9197 up, 0 up match, 6897 down, 19094 VT

==============  =========  ==========  =========  ==========
Run             WNS (ps)   TNS (ps)    SLVT       Area (um2)
==============  =========  ==========  =========  ==========
place-01        -76.2      -18,238.1   not taken  27,375
place-02        -3.7       -4.5        15.9%      27,464
==============  =========  ==========  =========  ==========

The SLVT share stays far under the limit of 35%. The clocks are still ideal, so the margin on paths
from clock gates is not known until the tree is built.
