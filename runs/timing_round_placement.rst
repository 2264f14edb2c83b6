Placement after the timing rounds
=================================

Run 10's placed paths were a late match or pointer signal driving hundreds of flops spread over the die, which the
resizer buffered as chains of 10 to 30 buffers before any logic. The RTL round that followed took those signals off
the wide loads: the cache's fill-slot match a cycle ahead with registered counter events and PLRU and waiting updates,
per-lane hash state and per-slice copies of the decompressor's format and the response pointer, and on the write side
the DC write offer from registers with per-slice copies of the arbiter state, hazard lookups from registers, one-hot
tracker head copies and a fourth compressor stage. The bench kept 4.000 cycles per line and a read latency of 12.

Run 12 was ``make place`` on 6 threads from a fresh synthesis of the merged RTL, with the flow of run 10. (A
placement of the cache changes alone, started earlier, was stopped in its resizer step when the detailed router of
run 11 ran the machine out of memory; it gave no figures.)

Synthesis and floorplan
-----------------------

163,835 cells at synthesis, of which 33,373 are ``BUFx2``, against 141,015 and 12,995 in run 10. The floorplan step
removed 24,184 instances that drive nothing and 13,518 buffers, which leaves about 126,000. Cell area is 20,178 um2
(18,249 in run 10), and the core grew to 272.1 x 181.4 um at 53.0%. The unused instances come with the ``keep``
attributes that hold the per-slice register copies and the encoders' prefix structure apart in synthesis.

Scan groups from the stitch: 5,372, 5,594, 5,874 and 5,561 of 22,401 flops (-4.1%, -0.1%, +4.9%, -0.7% of a
quarter), within the 5% with little margin on groups 0 and 2. The func, shift and capture checks of the placed
design are clean, and ``scripts/check_floorplan.py`` passes.

Timing
------

Setup at SS after detailed placement, ideal clocks, no setup repair::

    WNS -854.5 ps, TNS -110.3 ns, 775 of 46482 endpoints failing

=========== ================== ================== ================== ==================
unit        run 10, worst (ps) run 10, endpoints  run 12, worst (ps) run 12, endpoints
=========== ================== ================== ================== ==================
cache       -1,072             1,159              -855               358
control     -956               13                                    0
arbiter     -858               317                -57                2
decompress  -772               559                -43                7
hash        -724               142                -327               57
top         -653               111                                   0
read_in     -442               32                 -56                2
verify      -435               235                                   0
hazards     -387               56                                    0
compress    -343               669                -192               343
write_in    -311               406                -67                3
port        -253               3                  -282               3
=========== ================== ================== ================== ==================

The worst path left is new: the cache's slot-join serve path selects the tag from the slot data by ``served_slot``
in one cycle, and the resizer strings 22 ``BUFx16f`` in a row on that select before the logic (1,135 ps)::

    35   34.3  121.6   95.1   95.1 ^ cache.served_slot[0]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
    41   35.0   48.8   84.4  179.6 ^ load_slew10112/Y (BUFx16f_ASAP7_75t_R)
    ...
    33   27.9   38.3   50.6 1228.6 ^ load_slew10070/Y (BUFx16f_ASAP7_75t_R)
                            -854.5   slack (VIOLATED)

Next are the fill write data selected by ``engine_slot`` (-522 ps), the hash lanes' input select by their remaining
count (-327 ps) and the DC port gating (-282 ps). Synthesis merged the DC ports' own reset synchronizer with the
core's (the stitch reports one synchronizer from ``rst_n``, ``core_reset_sync.stage`` then ``arbiter.port_reset``),
so the port gating hangs on the core reset net again. The compressor's element bases (-192 ps) need either more RTL
work or the setup repair that the flow still leaves out at placement.

Setup repair at placement
-------------------------

The flow had left setup repair out of placement since run 3, where ``repair_timing`` made no progress in its first
pass over 7,500 failing endpoints. On run 12's database, a session of its own (SS only, placement parasitics, four
threads) ran ``repair_timing -setup -repair_tns 100``::

    [INFO RSZ-0094] Found 775 endpoints with setup violations.
    [INFO RSZ-0059] Removed 30 buffers.
    [INFO RSZ-0045] Inserted 57 buffers, 8 to split loads.
    [INFO RSZ-0051] Resized 976 instances: 258 up, 0 up match, 0 down, 718 VT
    [INFO RSZ-0049] Cloned 88 instances.
    repair took 296 s
    worst slack max 0.02
    tns max 0.00

The chains of buffers were rebuilt as trees, and the cell area grew by 20 um2. ``flow/place_repair.tcl`` now repairs
setup after detailed placement, legalizes again and reports.

Round 4 and run 14
------------------

A second RTL round took the select of each path left in run 12 off its wide load: the served read and the fill pair
as one-hot selects per slot word and per 32-bit quarter, rotating one-hot selects into the install queue, a one-hot
next-slice select per hash lane with a copy per byte, the compressor's base pick as a first-need mark and an OR tree,
and one synchronizer of ``rst_n`` whose output closes the six EE and DC ports, with the core reset a flop behind it
(R23). The bench kept 4.000 cycles per line, a read latency of 12 and an all-miss rate of 13.322.

Run 13, the placement of round 3 with the setup repair, was stopped in global placement when round 4 was merged.
Run 14 placed round 4 with the repair. Its first detailed placement stopped in the repair hook, which read a setting
that the stage erases (``SETUP_SLACK_MARGIN``); the hook now gives the margin itself, and the detailed placement step
was run again from the same global placement.

155,951 cells at synthesis, of which 32,241 are ``BUFx2``; the floorplan step removed 23,328 instances that drive
nothing and 12,804 buffers. Cell area is 19,766 um2, the core 269.9 x 179.8 um at 53.0%. SLVT is 15.2% of the cells
at synthesis. The scan groups count 5,457, 5,658, 5,932 and 5,777 flops (-4.4%, -0.8%, +4.0%, +1.2% of a quarter).

Before the repair 734 endpoints failed with 4.2 ns of TNS (run 12: 775 and 110 ns). After it::

    WNS -5.9 ps, TNS -0.0 ns, 8 of 47337 endpoints failing

    register                                      bits  worst_ps  worst path from
    ee_rsp_valid                                     1      -5.9  arbiter.reset$_DFF_P_/QN
    cache.tag_value                                  3      -2.2  cache.gen_tag[1].tag_macro.macro/rd_out[20]
    compress.u_base4_delta1.g_delta[0].element_base     1      -2.1  compress.in_line[25]$_DFF_P_/QN

This meets the placed target of -47 ps (5% of the period), with ideal clocks. What the clock tree, routing and
extraction take from it is not measured on this RTL yet: the back end ran on run 10's placement (run 11).
