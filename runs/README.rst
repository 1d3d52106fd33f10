.. ==========================================================================
.. README.rst  --  table of layout and sign-off runs
.. ==========================================================================

====
Runs
====

Each run below is named by its record, where one exists. Slack is at the slow
corner (1.08 V, 125 C) with 5% OCV; hold at the fast corner where the run
reached sign-off, else at the slow corner. Slack and hold are the worst over
the functional and scan shift modes. The routed top's row, top-w24-route,
takes them from flat timing of the routed top with its four tiles (project
script). Overflow is in global-route tracks; DRC counts the kit's deck
markers, or the router's where the deck was not run. Area is standard-cell
area without the SRAMs and tiles.

The runs are listed in the following table.

======================= ========= ================ ========= ======= ======== ======== ====== ============ ===========================
Run                     Level     Stage reached    WNS (ns)  TNS     Hold     Overflow DRC    Area (um2)   Record
======================= ========= ================ ========= ======= ======== ======== ====== ============ ===========================
tile-w32-place          uwd_tile  detailed route   +0.690    0       +0.285   32       1      286,492      `tile-w32`_
tile-w24-signoff-1      uwd_tile  sign-off         +1.394    0       +0.057   0        0      267,370      `tile-w24`_
tile-w24-signoff-3      uwd_tile  sign-off (PASS)  +1.394    0       +0.057   0        0      267,370      `tile-w24`_
top-w24-grt             hutia_uwd global route     +0.14     0       +0.29    28       n/a    832,891      `top-w24-grt`_
tile-w24-signoff-4      uwd_tile  sign-off (PASS)  +1.394    0       +0.057   0        0      267,370      `tile-w24`_
top-w24-route           hutia_uwd detailed route   +0.251    0       +0.002   0        0      1,046,555    `top-w24-route`_
top-w24-signoff-3       hutia_uwd sign-off (FAIL)  +0.266    0       +0.007   0        0      1,046,555    `top-w24-route`_
top-w24-signoff-4       hutia_uwd sign-off (PASS)  +0.266    0       +0.007   0        0      1,046,555    `top-w24-route`_
clean-rebuild           hutia_uwd sign-off (FAIL)  +0.155    0       +0.015   0        0      1,046,423    `clean-rebuild`_
rtl-words               hutia_uwd rtl check (FAIL) n/a       n/a     n/a      0        n/a    1,046,423    `closure`_
rtl-bits                hutia_uwd rtl check (PASS) n/a       n/a     n/a      0        n/a    n/a          `closure`_
rtl-registers           hutia_uwd rtl check (PASS) n/a       n/a     n/a      0        n/a    n/a          `closure`_
top-slack-1             hutia_uwd slack (FAIL)     +0.187    0       -0.056   0        n/a    n/a          `closure`_
top-slack-2             hutia_uwd slack (PASS)     +0.190    0       +0.098   0        n/a    1,055,868    `closure`_
closure-f               hutia_uwd slack (PASS)     +0.086    0       +0.053   0        n/a    n/a          `closure`_
closure-g               hutia_uwd slack (PASS)     +0.214    0       +0.064   0        n/a    n/a          `closure`_
closure-h               hutia_uwd slack (PASS)     +0.108    0       +0.062   0        n/a    n/a          `closure`_
closure-i               hutia_uwd slack (PASS)     +0.219    0       +0.055   0        n/a    n/a          `closure`_
closure-j               hutia_uwd slack (PASS)     +0.169    0       +0.071   0        n/a    n/a          `closure`_
closure-k               hutia_uwd slack (PASS)     +0.207    0       +0.093   0        n/a    1,024,515    `closure`_
closure-m               hutia_uwd slack (PASS)     +0.203    0       +0.074   0        n/a    n/a          `closure`_
tile-w24-signoff-5      uwd_tile  sign-off (PASS)  +1.394    0       +0.057   0        0      267,370      `closure`_
top-w24-signoff-5       hutia_uwd sign-off (FAIL)  +0.207    0       +0.093   0        0      1,024,515    `closure`_
clean-signoff           uwd_tile  sign-off (PASS)  +1.394    0       +0.057   0        0      267,370      `closure`_
clean-signoff           hutia_uwd sign-off (PASS)  +0.207    0       +0.093   0        0      1,024,515    `closure`_
top-extra-drc           hutia_uwd drc, extra rules n/a       n/a     n/a      n/a      0      1,024,515    `closure`_
clean-signoff-2         uwd_tile  sign-off (PASS)  +1.394    0       +0.057   0        0      267,370      `closure`_
clean-signoff-2         hutia_uwd sign-off (PASS)  +0.207    0       +0.093   0        0      1,024,515    `closure`_
flat-timing-5           hutia_uwd flat timing      +0.230    0       +0.080   n/a      n/a    1,024,515    `closure`_
clock-latency-5         hutia_uwd clock latency    n/a       n/a     n/a      n/a      n/a    1,024,515    `closure`_
slice-5                 uwd_tile  slice report     n/a       n/a     n/a      n/a      n/a    267,370      `closure`_
release-1.0             uwd_tile  release (PASS)   +1.394    0       +0.057   0        0      267,370      `release-1.0`_
release-1.0             hutia_uwd release (PASS)   +0.207    0       +0.093   0        0      1,024,515    `release-1.0`_
reach-bound             hutia_uwd queue bound PASS n/a       n/a     n/a      n/a      n/a    n/a          `queue-bound`_
entry7-mutants          hutia_uwd mutants 28/30    n/a       n/a     n/a      n/a      n/a    n/a          `queue-bound`_
drop-reach7             hutia_uwd PDR undecided    n/a       n/a     n/a      n/a      n/a    n/a          `queue-bound`_
drop-window7            hutia_uwd PDR undecided    n/a       n/a     n/a      n/a      n/a    n/a          `queue-bound`_
kind7                   hutia_uwd k-ind. undecided n/a       n/a     n/a      n/a      n/a    n/a          `queue-bound`_
reach-busy              hutia_uwd search undecided n/a       n/a     n/a      n/a      n/a    n/a          `queue-bound`_
entry7-tile-mutants     uwd_tile  mutants 30/30    n/a       n/a     n/a      n/a      n/a    n/a          `queue-bound`_
older-any               hutia_uwd search undecided n/a       n/a     n/a      n/a      n/a    n/a          `queue-bound`_
older-first             hutia_uwd search undecided n/a       n/a     n/a      n/a      n/a    n/a          `queue-bound`_
older-exact             hutia_uwd search stopped   n/a       n/a     n/a      n/a      n/a    n/a          `queue-bound`_
older-binary            hutia_uwd search stopped   n/a       n/a     n/a      n/a      n/a    n/a          `queue-bound`_
power-breakdown-1       hutia_uwd power breakdown  n/a       n/a     n/a      n/a      n/a    1,024,515    `power-cells`_
clean-signoff-3         uwd_tile  sign-off (PASS)  +1.394    0       +0.057   0        0      267,370      `release-1.1`_
clean-signoff-3         hutia_uwd sign-off (PASS)  +0.207    0       +0.093   0        0      1,024,515    `release-1.1`_
release-1.1             uwd_tile  release (PASS)   +1.394    0       +0.057   0        0      267,370      `release-1.1`_
release-1.1             hutia_uwd release (PASS)   +0.207    0       +0.093   0        0      1,024,515    `release-1.1`_
recovery-counts-1       hutia_uwd counts           n/a       n/a     n/a      n/a      n/a    n/a          `release-1.2`_
r12-tree-a              hutia_uwd flow, routed     +0.505    0       +0.093   n/a      n/a    n/a          `release-1.2`_
r12-ties                hutia_uwd flow, routed     +0.787    0       +0.095   n/a      n/a    n/a          `release-1.2`_
r12-trees               hutia_uwd flow, routed     +0.810    0       +0.097   n/a      n/a    n/a          `release-1.2`_
r12-rtl-1               hutia_uwd power 60.70 mW   +0.799    0       +0.087   n/a      n/a    n/a          `release-1.2`_
r12-rtl-2               hutia_uwd power 58.57 mW   +0.877    0       +0.098   n/a      n/a    n/a          `release-1.2`_
top-r12-signoff-1       hutia_uwd sign-off (FAIL)  +0.501    0       +0.092   0        0      943,530      `release-1.2`_
equiv-bisect            hutia_uwd equiv (FAIL)     n/a       n/a     n/a      n/a      n/a    n/a          `release-1.2`_
clean-signoff-4         hutia_uwd sign-off (FAIL)  +0.223    0       +0.067   0        0      941,960      `release-1.2`_
r12-early-2             hutia_uwd slack (PASS)     +0.238    0       +0.073   0        n/a    n/a          `release-1.2`_
clean-signoff-5         uwd_tile  sign-off (PASS)  +1.394    0       +0.057   0        0      267,370      `release-1.2`_
clean-signoff-5         hutia_uwd sign-off (FAIL)  +0.238    0       +0.073   0        0      938,615      `release-1.2`_
record-1.2              hutia_uwd sign-off (PASS)  +0.238    0       +0.073   0        0      938,615      `release-1.2`_
release-1.2             uwd_tile  release (PASS)   +1.394    0       +0.057   0        0      267,370      `release-1.2`_
release-1.2             hutia_uwd release (PASS)   +0.238    0       +0.073   0        0      938,615      `release-1.2`_
clean-signoff-6         uwd_tile  sign-off (PASS)  +1.394    0       +0.057   0        0      267,370      `release-1.2`_
clean-signoff-6         hutia_uwd sign-off (PASS)  +0.238    0       +0.073   0        0      938,615      `release-1.2`_
draw2-base              hutia_uwd mutants 24/30    n/a       n/a     n/a      n/a      n/a    n/a          `mutants-draw2`_
draw2-tile              uwd_tile  mutants 29/30    n/a       n/a     n/a      n/a      n/a    n/a          `mutants-draw2`_
draw2-stress            hutia_uwd mutants 26/30    n/a       n/a     n/a      n/a      n/a    n/a          `mutants-draw2`_
default-stress          hutia_uwd mutants 29/30    n/a       n/a     n/a      n/a      n/a    n/a          `mutants-draw2`_
eco1-trial-1            hutia_uwd ECO, routed      n/a       n/a     n/a      n/a      0      n/a          `release-1.3`_
eco1-trial-2            hutia_uwd ECO, routed      n/a       n/a     n/a      n/a      0      n/a          `release-1.3`_
eco1-trial-3            hutia_uwd ECO, routed      n/a       n/a     n/a      n/a      0      n/a          `release-1.3`_
eco1-trial-4            hutia_uwd ECO, routed      n/a       n/a     n/a      n/a      0      n/a          `release-1.3`_
eco1-trial-5            hutia_uwd ECO, routed      n/a       n/a     n/a      n/a      0      n/a          `release-1.3`_
eco1-trial-8            hutia_uwd ECO, routed      n/a       n/a     +0.121   n/a      0      n/a          `release-1.3`_
eco1-full-1             hutia_uwd sign-off (FAIL)  +0.238    0       +0.080   0        0      955,230      `release-1.3`_
eco1-draw2              hutia_uwd mutants 25/30    n/a       n/a     n/a      n/a      n/a    n/a          `release-1.3`_
record-1.3              hutia_uwd sign-off (PASS)  +0.238    0       +0.073   0        0      955,030      `release-1.3`_
eco1-own-3              hutia_uwd own checks       +0.252    0       +0.074   n/a      n/a    n/a          `release-1.3`_
eco1-extra-drc-1        hutia_uwd extra DRC (PASS) n/a       n/a     n/a      n/a      0      n/a          `release-1.3`_
eco1-draw2-b            hutia_uwd mutants 27/30    n/a       n/a     n/a      n/a      n/a    n/a          `release-1.3`_
base-draw2              hutia_uwd mutants 26/30    n/a       n/a     n/a      n/a      n/a    n/a          `release-1.3`_
clean-signoff-7         uwd_tile  sign-off (PASS)  +1.394    0       +0.057   0        0      267,370      `release-1.3`_
clean-signoff-7         hutia_uwd sign-off (PASS)  +0.238    0       +0.073   0        0      938,615      `release-1.3`_
clean-signoff-7         hutia_uwd ECO sign-off     +0.238    0       +0.073   0        0      955,030      `release-1.3`_
release-1.3             uwd_tile  release (PASS)   +1.394    0       +0.057   0        0      267,370      `release-1.3`_
release-1.3             hutia_uwd release (PASS)   +0.238    0       +0.073   0        0      938,615      `release-1.3`_
release-1.3             hutia_uwd ECO release      +0.238    0       +0.073   0        0      955,030      `release-1.3`_
eco1-function-3         hutia_uwd ECO bench (PASS) n/a       n/a     n/a      n/a      n/a    n/a          `release-1.3`_
handoff-1.3             hutia_uwd hand-off (PASS)  n/a       n/a     n/a      n/a      n/a    n/a          `release-1.3`_
draw2-final             hutia_uwd mutants 26/30    n/a       n/a     n/a      n/a      n/a    n/a          `mutants-draw2`_
default-final           hutia_uwd mutants 29/30    n/a       n/a     n/a      n/a      n/a    n/a          `mutants-draw2`_
formal-draw2            hutia_uwd formal (1 open)  n/a       n/a     n/a      n/a      n/a    n/a          `mutants-draw2`_
eco1-mend-1             hutia_uwd ECO stage        n/a       n/a     n/a      n/a      0      n/a          `release-1.4`_
m96-draw12              hutia_uwd mutants 30/30    n/a       n/a     n/a      n/a      n/a    n/a          `release-1.4`_
live7-14400             hutia_uwd formal (PASS)    n/a       n/a     n/a      n/a      n/a    n/a          `release-1.4`_
eco2-trial-1            hutia_uwd spares, routed   n/a       n/a     n/a      n/a      3      n/a          `release-1.4`_
eco2-trial-2            uwd_tile  sign-off (FAIL)  +1.388    0       +0.057   0        0      n/a          `release-1.4`_
eco2-trial-2            hutia_uwd sign-off (FAIL)  +0.236    0       +0.073   0        0      n/a          `release-1.4`_
eco2-trial-3            hutia_uwd spares, planned  n/a       n/a     n/a      n/a      n/a    n/a          `release-1.4`_
eco2-trial-4            uwd_tile  sign-off (PASS)  +1.394    0       +0.057   0        0      272,780      `release-1.4`_
eco2-trial-4            hutia_uwd sign-off (PASS)  +0.236    0       +0.073   0        0      977,065      `release-1.4`_
eco2-trial-5            hutia_uwd spares, routed   n/a       n/a     n/a      n/a      0      n/a          `release-1.4`_
eco2-trial-6            hutia_uwd slack (PASS)     +0.199    0       +0.073   n/a      n/a    n/a          `release-1.4`_
eco2-trial-7            uwd_tile  spares, views    n/a       n/a     n/a      n/a      0      n/a          `release-1.4`_
eco2-trial-8            uwd_tile  spares, planned  n/a       n/a     n/a      n/a      n/a    n/a          `release-1.4`_
eco2-stage-7            uwd_tile  spares, routed   n/a       n/a     n/a      n/a      0      n/a          `release-1.4`_
eco2-stage-7            hutia_uwd spares, routed   n/a       n/a     n/a      n/a      0      n/a          `release-1.4`_
eco2-tile-record-2      uwd_tile  sign-off (PASS)  +1.394    0       +0.057   0        0      272,777          `release-1.4`_
eco2-top-record-2       hutia_uwd sign-off (PASS)  +0.236    0       +0.073   0        0      977,323          `release-1.4`_
eco2-own-2              hutia_uwd own checks       +0.250    0       +0.074   n/a      n/a    n/a          `release-1.4`_
eco2-fix-1              hutia_uwd spares, routed   n/a       n/a     n/a      n/a      0      n/a          `release-1.4`_
eco2-extra-drc-1        hutia_uwd extra DRC (PASS) n/a       n/a     n/a      n/a      0      n/a          `release-1.4`_
clean-signoff-9         uwd_tile  sign-off (PASS)  +1.394    0       +0.057   0        0      267,370      `release-1.4`_
clean-signoff-9         hutia_uwd sign-off (PASS)  +0.238    0       +0.073   0        0      938,615      `release-1.4`_
clean-signoff-9         hutia_uwd ECO sign-off     +0.238    0       +0.073   0        0      955,030      `release-1.4`_
clean-signoff-9         uwd_tile  eco2 sign-off    +1.393    0       +0.057   0        0      272,777      `release-1.4`_
clean-signoff-9         hutia_uwd eco2 sign-off    +0.236    0       +0.073   0        0      977,323      `release-1.4`_
release-1.4             uwd_tile  release (PASS)   +1.394    0       +0.057   0        0      267,370      `release-1.4`_
release-1.4             hutia_uwd release (PASS)   +0.238    0       +0.073   0        0      938,615      `release-1.4`_
release-1.4             hutia_uwd ECO release      +0.238    0       +0.073   0        0      955,030      `release-1.4`_
release-1.4             uwd_tile  eco2 release     +1.393    0       +0.057   0        0      272,777      `release-1.4`_
release-1.4             hutia_uwd eco2 release     +0.236    0       +0.073   0        0      977,323      `release-1.4`_
handoff-1.4             hutia_uwd hand-off (FAIL)  n/a       n/a     n/a      n/a      n/a    n/a          `release-1.4`_
eco2-doc-1              both      spares, routed   n/a       n/a     n/a      n/a      0      n/a          `release-1.5`_
eco3-stage-1            hutia_uwd metal only       n/a       n/a     n/a      n/a      0      n/a          `release-1.5`_
eco3-trial-1            hutia_uwd sign-off layout  +0.236    0       +0.073   0        0      977,323      `release-1.5`_
eco3-signoff-1          hutia_uwd eco3 sign-off    +0.236    0       +0.073   0        0      977,323      `release-1.5`_
                                  (FAIL)
eco3-equiv-2            hutia_uwd equiv, rtl       n/a       n/a     n/a      n/a      n/a    n/a          `release-1.5`_
                                  (FAIL)
eco3-stage-2            hutia_uwd metal only       n/a       n/a     n/a      n/a      0      n/a          `release-1.5`_
eco3-equiv-3            hutia_uwd equiv, rtl       n/a       n/a     n/a      n/a      n/a    n/a          `release-1.5`_
                                  (PASS)
eco3-record-1           hutia_uwd eco3 sign-off    +0.236    0       +0.073   0        0      977,323      `release-1.5`_
                                  (PASS)
eco3-handoff-1          hutia_uwd hand-off (FAIL)  n/a       n/a     n/a      n/a      n/a    n/a          `release-1.5`_
eco3-stage-3            hutia_uwd metal only       n/a       n/a     n/a      n/a      0      n/a          `release-1.5`_
eco3-signoff-4          hutia_uwd eco3 sign-off    +0.236    0       +0.073   0        0      977,323      `release-1.5`_
                                  (PASS)
eco3-handoff-2          hutia_uwd hand-off (FAIL)  n/a       n/a     n/a      n/a      n/a    n/a          `release-1.5`_
eco3-stage-4            hutia_uwd metal only       n/a       n/a     n/a      n/a      0      n/a          `release-1.5`_
eco3-signoff-5          hutia_uwd eco3 sign-off    +0.236    0       +0.073   0        0      977,323      `release-1.5`_
                                  (PASS)
eco3-own-4              hutia_uwd own checks       +0.250    0       +0.074   n/a      n/a    n/a          `release-1.5`_
eco3-handoff-3          hutia_uwd hand-off (FAIL)  n/a       n/a     n/a      n/a      n/a    n/a          `release-1.5`_
clean-signoff-10        uwd_tile  sign-off (PASS)  +1.394    0       +0.057   0        0      267,370      `release-1.5`_
clean-signoff-10        hutia_uwd sign-off (PASS)  +0.238    0       +0.073   0        0      938,615      `release-1.5`_
clean-signoff-10        hutia_uwd ECO sign-off     +0.238    0       +0.073   0        0      955,026      `release-1.5`_
clean-signoff-10        uwd_tile  eco2 sign-off    +1.393    0       +0.057   0        0      272,777      `release-1.5`_
clean-signoff-10        hutia_uwd eco2 sign-off    +0.236    0       +0.073   0        0      977,323      `release-1.5`_
clean-signoff-10        hutia_uwd eco3 sign-off    +0.236    0       +0.073   0        0      977,323      `release-1.5`_
release-1.5             uwd_tile  release (PASS)   +1.394    0       +0.057   0        0      267,370      `release-1.5`_
release-1.5             hutia_uwd release (PASS)   +0.238    0       +0.073   0        0      938,615      `release-1.5`_
release-1.5             hutia_uwd ECO release      +0.238    0       +0.073   0        0      955,026      `release-1.5`_
release-1.5             uwd_tile  eco2 release     +1.393    0       +0.057   0        0      272,777      `release-1.5`_
release-1.5             hutia_uwd eco2 release     +0.236    0       +0.073   0        0      977,323      `release-1.5`_
release-1.5             hutia_uwd eco3 release     +0.236    0       +0.073   0        0      977,323      `release-1.5`_
handoff-1.5             hutia_uwd hand-off (FAIL)  n/a       n/a     n/a      n/a      n/a    n/a          `release-1.5`_
eco3-extra-drc-1        hutia_uwd extra DRC (PASS) n/a       n/a     n/a      n/a      0      n/a          `release-1.5`_
r16-bench-before        hutia_uwd bench (OPEN)     n/a       n/a     n/a      n/a      n/a    n/a          `release-1.6`_
clean-r16-tile-1        uwd_tile  sign-off (FAIL)  +1.394    0       +0.057   0        0      267,370      `release-1.6`_
eco4-stage-1            hutia_uwd metal only       n/a       n/a     n/a      n/a      12     n/a          `release-1.6`_
                                  (FAIL)
eco4-stage-6            hutia_uwd metal only       n/a       n/a     n/a      n/a      n/a    n/a          `release-1.6`_
                                  (FAIL)
eco4-stage-10           hutia_uwd metal only       n/a       n/a     n/a      n/a      0      n/a          `release-1.6`_
tile-eco4-signoff-1     uwd_tile  eco4 sign-off    +1.394    0       +0.057   0        0      272,777      `release-1.6`_
                                  (PASS)
eco4-signoff-1          hutia_uwd eco4 sign-off    +0.001    0       +0.073   0        0      977,323      `release-1.6`_
                                  (FAIL)
eco4-stage-13           hutia_uwd metal only       n/a       n/a     n/a      n/a      5      n/a          `release-1.6`_
                                  (FAIL)
eco4-stage-21           hutia_uwd metal only       n/a       n/a     n/a      n/a      0      n/a          `release-1.6`_
eco4-signoff-2          hutia_uwd eco4 sign-off    -0.106    -0.106  n/a      0        n/a    n/a          `release-1.6`_
                                  (FAIL)
eco4-stage-23           hutia_uwd metal only       n/a       n/a     n/a      n/a      0      n/a          `release-1.6`_
eco4-signoff-3          hutia_uwd eco4 sign-off    +0.236    0       +0.073   0        0      977,323      `release-1.6`_
                                  (FAIL)
tile-eco4-signoff-2     uwd_tile  eco4 sign-off    +1.394    0       +0.057   0        0      272,777      `release-1.6`_
                                  (PASS)
eco4-own-2              hutia_uwd own checks       +0.250    0       +0.074   n/a      n/a    n/a          `release-1.6`_
eco4-signoff-4          hutia_uwd eco4 sign-off    +0.236    0       +0.073   0        0      977,323      `release-1.6`_
                                  (PASS)
r16-eco1-1              hutia_uwd ECO sign-off     n/a       n/a     n/a      0        n/a    n/a          `release-1.6`_
                                  (FAIL)
handoff-1.6             hutia_uwd hand-off         n/a       n/a     n/a      n/a      n/a    n/a          `release-1.6`_
ci-r16-1                both      CI (PASS)        n/a       n/a     n/a      n/a      n/a    n/a          `release-1.6`_
eco4-extra-drc-1        hutia_uwd extra DRC (PASS) n/a       n/a     n/a      n/a      0      n/a          `release-1.6`_
clean-signoff-11        both      sign-off (7 of 8 n/a       n/a     n/a      0        n/a    n/a          `release-1.6`_
                                  reached, FAIL)
ci-r17-1                both      CI (PASS)        n/a       n/a     n/a      n/a      n/a    n/a          `release-1.6`_
signoff-12              both      sign-off: 2 PASS +0.236    0       +0.073   0        0      977,323      `release-1.6`_
                                  and 6 OPEN
======================= ========= ================ ========= ======= ======== ======== ====== ============ ===========================

.. _tile-w32: tile_w32.rst
.. _tile-w24: tile_w24_signoff.rst
.. _top-w24-grt: top_w24_grt.rst
.. _top-w24-route: top_w24_route.rst
.. _clean-rebuild: clean_rebuild.rst
.. _closure: closure.rst
.. _release-1.0: release_1_0.rst
.. _release-1.1: release_1_1.rst
.. _queue-bound: queue_bound.rst
.. _power-cells: power_cells.rst
.. _release-1.2: release_1_2.rst
.. _mutants-draw2: mutants_draw2.rst
.. _release-1.3: release_1_3.rst
.. _release-1.4: release_1_4.rst
.. _release-1.5: release_1_5.rst
.. _release-1.6: release_1_6.rst
