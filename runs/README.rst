Runs
====

One row a run that decided something. Slack is sign-off's where the run went
through it, else the flow's own at the slow corner; hold is the worst of all
corners. Each run has a record beside this file, and ``signoff.csv`` holds the
figures that sign-off recorded in r28 for the base and in r27 for the soft revision (r26's base, r25's base, and r23's, r22's, r21's, r19's, r17's and r18's until then).

===  ===============  ============================  =========  ======  ======  =========  =======  =============  =====================================
run  commit           stage reached                 setup WNS  TNS     hold    overflow   DRC      cell area      note
===  ===============  ============================  =========  ======  ======  =========  =======  =============  =====================================
r01  before 219c741   global route, LAGS 32         +0.382     0       +0.268  1 edge     --       0.261 mm2 (1)  channel widths, selector region
r02  e32ab70          synthesis, LAGS 28 to 40      --         --      --      --         --       0.276 mm2 (1)  LAGS set to 40
r03  2382d50 (draft)  GDS, LAGS 32, sign-off probe  +0.526     0       +0.072  0          not run  --             clock RC, slew, GDS macros
r04  2382d50          whole sign-off, LAGS 40       +0.670     0       +0.106  0          5        0.433 mm2      antenna, npc.2, hold buffer
r05  9819631          whole sign-off, LAGS 40       +0.493     0       +0.023  0          0        0.441 mm2      SIGNOFF PASS
r06  cfb00b0          make signoff, clean checkout  +0.493     0       +0.023  0          0        0.441 mm2      SIGNOFF PASS, own checks pass
r07  ed8fc0e          synthesis, bench checks       --         --      --      --         --       0.277 mm2 (1)  function fixes F1 to F3
h1   d3f3d80          hand-off views, read back     +0.493     0       +0.023  --         not run  --             sign-off slack only, r05's layout
r08  91624e2          global route, ten floorplans  --         --      --      301 (2)    --       --             the 44% outline, fp-a to fp-j
r09  5879a25          whole sign-off, 44% outline   +0.937     0       +0.089  1,405 (2)  0        0.471 mm2      clock slew at two tree buffers
r10  60ef475          whole sign-off, 44% outline   +0.674     0       +0.086  --         0        0.452 mm2      signal slew after the ECO, clock leaf
s1   5b1b6ef          soft GDS, sign-off in part    +0.654     0       +0.086  1,770 (2)  not run  0.506 mm2      soft revision, electrical fails
s2   b1697e1          soft GDS, sign-off in part    -1.686     -10.69  +0.095  1,808 (2)  not run  0.512 mm2      merged ECO: SRAM read nets, slew
r12  f5ddd2c          --only electrical, layouts    +0.570     0       +0.091  --         --       --             ECO repair rounds, output buffers
r13  5b6a656 (v1.0)   make signoff, both revisions  +0.570     0       +0.091  --         0        0.451 mm2      base: electrical 4 pins, skew at ss
r13  5b6a656 (v1.0)   the same, soft                -1.508     -6.877  +0.083  --         0        0.511 mm2      soft: slack, electrical, size, floorplan
r14  2520513          make signoff, base            +0.599     0       +0.091  1,354 (2)  0        0.453 mm2      SIGNOFF PASS; detours, SRAM drivers
r14  2520513          the same, soft                -0.553     -8.184  +0.106  2,293      --       --             soft stopped at global route (3)
r15  0e0c51c (v1.1)   make signoff, base            +0.599     0       +0.091  1,354 (2)  0        0.453 mm2      SIGNOFF PASS, release 1.1; skew at ss
r15  0e0c51c (v1.1)   the same, soft                -0.553     -8.184  +0.106  2,293      --       --             soft stopped at global route (3)
r16  d500194 (v1.2)   make signoff, base            +0.599     0       +0.091  1,354 (2)  0        0.453 mm2      SIGNOFF PASS, the layout of r15
r16  d500194 (v1.2)   the same, soft                -1.745     -7.459  +0.080  1,887 (2)  0        0.513 mm2      SIGNOFF OPEN: slack, electrical, size
h2   5b6a656 (v1.0)   soft views read back          -1.732(4)  --      +0.089  --         not run  --             r13's soft views, 6 of 6 parts pass
s3   29644c1-0f91eec  soft GDS, sign-off in part    +1.173     0       +0.087  813 (2)    0        0.480 mm2      soft trials t1 to t6: read pin buffers, ECO
r17  62e1402 (v1.3)   make signoff, base            +0.599     0       +0.091  1,354 (2)  0        0.453 mm2      SIGNOFF PASS, the layout of r14 to r16
r17  62e1402 (v1.3)   the same, soft                +1.173     0       +0.087  813 (2)    0        0.480 mm2      SIGNOFF PASS, the layout of s3 t6
s4   f434ce5-c2d11f8  base GDS, clock trunk t0-t14  +0.262(5)  0       +0.101  1,550 (2)  not run  --             trunk by script: skew 299 to 923 ps, off
r18  5ffa4b2          make signoff, base            +0.599     0       +0.091  1,354 (2)  0        0.453 mm2      SIGNOFF PASS, r17's layout to the byte
r18  5ffa4b2          the same, soft                +1.173     0       +0.087  813 (2)    0        0.480 mm2      SIGNOFF PASS, r17's layout to the byte
s5   af4cf6f-17e5f4d  base, soft GDS: a1, a2, b1    +0.224(6)  0       +0.093  1,554 (2)  not run  --             trunk balanced from the root: 264 ps
r19  17e5f4d (v1.4)   make signoff, base            +0.224     0       +0.093  1,554 (2)  0        0.437 mm2      SIGNOFF PASS, the trunk; skew 264 ps
r19  17e5f4d (v1.4)   the same, soft                +1.173     0       +0.087  813 (2)    0        0.480 mm2      SIGNOFF PASS, r17's layout to the byte
h3   17e5f4d (v1.4)   base views read back          +0.008(4)  --      +0.068  --         not run  --             r19's views, 6 of 6 after the halo
s6   eb5b2d3-64d621b  own checks on r19's layouts   --         --      --      --         --       --             floorplan targets per revision, macros
s7   ae4f52b          base GDS from r19's stages    +1.210(7)  0       +0.090  1,297 (2)  0        0.448 mm2      trunk's nets typed as clock nets
h4   a85cd3d          models traced, views rebuilt  +0.224(8)  --      +0.093  --         not run  --             hand-off parasitics as sign-off's
s8   39b9ea6-776a3b5  trials c0-c10, s1-s10         +0.981(9)  0       +0.085  881 (2)    not run  --             typing points; soft takes the trunk
r20  9a521f1          make signoff, stopped         --         --      --      --         --       --             soft ECO took back a good repair
r21  deb5938 (v1.5)   make signoff, base            +1.213     0       +0.090  1,297 (2)  0        0.447 mm2      SIGNOFF PASS; skew 267 ps
r21  deb5938 (v1.5)   the same, soft                +0.480     0       +0.079  1,200 (2)  0        0.486 mm2      SIGNOFF FAIL: clock slew, size goal
s9   b1af6a6          soft ECO again, trials t1-t5  +0.250     0       +0.087  --         not run  0.482 mm2      registers held, leaf rounds (10)
r22  e55ec1a v1.5.1   make signoff, base            +1.213     0       +0.090  1,297 (2)  0        0.447 mm2      SIGNOFF PASS; r21's layout to the byte
r22  e55ec1a v1.5.1   the same, soft                +0.250     0       +0.087  1,200 (2)  0        0.482 mm2      SIGNOFF OPEN: size goal; skew 313 ps
r23  4be2972 v1.5.2   make signoff, base            +1.188     0       +0.098  1,297 (2)  0        0.449 mm2      SIGNOFF PASS; skew 262 ps
r23  4be2972 v1.5.2   the same, soft                +0.262     0       +0.089  1,200 (2)  0        0.484 mm2      SIGNOFF OPEN: size goal; skew 282 ps
s10  4df3f6e branch   synthesis seeds, soft layout  --         --      --      --         not run  --             removals proved; ECO 445 ps, stopped
r24  9221727          sign-off, base, area outline  +0.685     0       +0.088  1,462      0        0.496 mm2      SIGNOFF FAIL: die, slews; skew 298 ps
r24  9221727          the same, soft                +0.328     0       +0.089  3,125      0        0.562 mm2      SIGNOFF FAIL: die, slews, size goal
r25  d5a0840          sign-off, frozen outline      +0.555     0       +0.094  1,415      0        0.500 mm2      PASS with --record; skew 429 ps
r25  d5a0840          the same, soft                --         --      --      3,182      --       --             ECO stopped: no room for delay cells
r26  92493ae          sign-off, base, ECO room      +0.377     0       +0.097  1,415      0        0.503 mm2      SIGNOFF PASS; skew 277 ps
r26  92493ae          the same, soft                +0.128     0       +0.091  2,073      0        0.555 mm2      FAIL: electrical; skew 451, zone 70%
r27  df17cc0          sign-off, soft, reset bypass  +0.104     0       +0.090  2,073      0        0.555 mm2      OPEN: goals; skew 447, zone 70%
r27  ec32878          sign-off, soft, gate buffers  +0.613     0       +0.090  2,069      0        0.561 mm2      OPEN: goals; skew 349, zone 70%
r28  247ba4a          sign-off, base, N slots       +0.123     0       +0.086  1,777      0        0.567 mm2      SIGNOFF PASS; skew 490 ps
r28  247ba4a          the same, soft                -0.825     --      +0.101  3,781      --       --             stopped at global route, zone 73%
r28  6f2d8dc          trials, decisions by parity   --         --      --      4,671      0        --             soft ECO 419 slews; base 38 slews
r29  ef65c6e          base rebuilt, comments only   +0.123     0       +0.086  1,777      0        0.567 mm2      final DEF r28's to the byte; r28's PASS
r29  ef65c6e          soft trials, zone room (3)    +0.129     0       +0.423  1,129      0        --             best (sp3): ECO found no room; no layout
===  ===============  ============================  =========  ======  ======  =========  =======  =============  =====================================

(1) logic area from synthesis, before the scan swap, the clock tree and repair.
(2) gcell edges over capacity at the detailed route's layer adjustments, which the
    detailed router closed with no violation.
(3) the flow's own timing at global route, at ss; hold at ff.
(4) the timing models' sessions, flow's own extraction, at ss; hold at ff.
(5) the flow's own after the ECO of trial t12, at ss; hold at ff. Skew by
    ``make skew`` on the trials' final layouts; t0's sign-off in part.
(6) sign-off in part on trial a2 (electrical, slack, clocks); a2's final DEF is
    r19's to the byte.
(7) sign-off's timing checks on trial tx; the builder's tree rebuilt from the
    same placement (bt) read +0.599 and +0.091 ns.
(8) the models' sessions on sign-off's parasitics, at ss; hold at ff.
(9) sign-off in part (electrical, slack, clocks) on trial s2, the soft
    revision's trunk on the drop's netlist of commit 96d6583.
(10) sign-off in part (electrical, slack, clocks) on trial t5, from r21's
     soft databases of stage 10; its final DEF is r22's to the byte.
