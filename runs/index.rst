Runs
====

Each row is a run that decided something, with the record that explains
it. Timing is the functional mode in ns: setup at the slow corner and hold at
the fast corner, from extracted wires where the run reached the final
stage and from the global routes before their repair otherwise. Overflow
is the tracks over the adjusted capacity at the first global route, and
DRC the violations that the detailed router left. Area is the core
utilization of cells and macros.

============  ==========================  ==============  ========  ========  ========  ========  =====  ======
Run           Record                      Stage reached   WNS (ns)  TNS (ns)  Hold      Overflow  DRC    Area
============  ==========================  ==============  ========  ========  ========  ========  =====  ======
trial         Updater trial synthesis     synthesis       1.70      0         not run   not run   --     --
placed        Global route congestion     global route    -1.306    -13.36    -0.165    8,746     --     63 %
side 30 %     Global route congestion     global route    -2.110    -7.48     -0.082    3,880     --     62 %
1             Setup after routing         final           -0.423    -33.30    0.052     5,463     0      63 %
2             Hold margin                 final           -0.569    -4.89     0.026     --        0      65 %
3             Hold margin                 final           -0.248    -1.08     0.053     --        0      64 %
4             Setup after routing         final           -0.048    -0.19     0.053     --        0      64 %
5             Clock trunk layers          final           0.048     0         0.090     --        0      64 %
6             Setup after routing         final           0.053     0         0.074     3,625     0      65 %
6, sign-off   Final slack and electrical  sign-off slack  0.300     0         0.062     --        --     65 %
7             Run 7: the frozen RTL       final           0.071     0         0.073     2,623     0      65 %
7, sign-off   Whole sign-off of run 7     sign-off        pass      0         pass      --        --     65 %
8             Run 8: kept port buffers    detailed route  -1.104    -206.15   -0.283    20,000    --     62 %
9             Run 9: the ECO stage        final           0.071     0         0.073     2,623     0      65 %
10            Run 10: routing reserve     final           0.182     0         0.070     89        0      64 %
10, sign-off  Whole sign-off of run 10    sign-off        0.290     0         0.064     --        --     64 %
11            Run 11: clock trunks        final           0.189     0         0.071     0         0      65 %
11, sign-off  Whole sign-off of run 11    sign-off        0.289     0         0.019     --        --     65 %
12            Parasitics correlation      final           0.411     0         0.120     91        0      66 %
12, slack     Parasitics correlation      sign-off slack  0.636     0         0.136     --        --     66 %
13            Runs 12 to 14               final           0.363     0         0.123     62        0      66 %
14            Runs 12 to 14               final           0.119     0         0.097     51        0      65 %
14, sign-off  Whole sign-off of run 14    sign-off        0.480     0         0.118     --        --     65 %
15            Runs 15 and 16              final           0.170     0         0.125     0         0      66 %
15, slack     Runs 15 and 16              sign-off slack  0.553     0         0.140     --        --     66 %
16            Runs 15 and 16              final           0.196     0         0.124     0         0      66 %
16, sign-off  Whole sign-off of run 16    sign-off        0.569     0         0.139     --        --     66 %
17a           Run 17                      global route    -0.587    --        --        6         --     61 %
17            Run 17                      final           0.160     0         0.123     4         0      65 %
17, sign-off  Whole sign-off of run 17    sign-off        0.419     0         0.125     --        --     65 %
18            Runs 18 to 20               final           0.097     0         0.123     0         0      64 %
19            Runs 18 to 20               final           0.100     0         0.080     1         0      63 %
19, slack     Runs 18 to 20               sign-off slack  0.277     0         0.093     --        --     63 %
20            Runs 18 to 20               final           0.121     0         0.080     1         0      63 %
20, slack     Runs 18 to 20               sign-off slack  0.293     0         0.093     --        --     63 %
20, sign-off  Whole sign-off of run 20    sign-off        0.293     0         0.093     --        --     63 %
21            Whole sign-off of run 20    final           0.118     0         0.080     1         0      63 %
21, check     Whole sign-off of run 20    sign-off slack  0.294     0         0.093     --        --     63 %
21, sign-off  Whole sign-off of run 21    sign-off        0.294     0         0.093     --        --     63 %
21, release   Whole sign-off of run 21    release         0.294     0         0.093     --        --     63 %
22            Run 22: scan enable ECO     final           0.118     0         0.080     1         0      63 %
22, check     Run 22: scan enable ECO     sign-off        0.294     0         0.093     --        --     63 %
22, sign-off  Whole sign-off of run 22    sign-off        0.294     0         0.093     --        --     63 %
22, release   Whole sign-off of run 22    release         0.294     0         0.093     --        --     63 %
23, trial 1   Run 23: the full layout     detailed route  -1.214    -39.36    -0.021    2         254    63 %
23, trial 2   Run 23: the full layout     recovery        0.082     0         0.080     1         0      63 %
23, trial 3   Run 23: the full layout     final           0.082     0         0.080     1         0      63 %
23, t3 check  Run 23: the full layout     sign-off slack  0.434     0         0.089     --        --     63 %
23, trial 4   Run 23: the full layout     final           0.121     0         0.080     2         0      63 %
23, t4 check  Run 23: the full layout     sign-off slack  0.313     0         0.077     --        --     63 %
23, trial 5   Run 23: the full layout     final           0.034     0         0.080     2         0      63 %
23, t5 check  Run 23: the full layout     sign-off slack  0.260     0         0.086     --        --     63 %
23, trial 6   Run 23: the full layout     final           0.160     0         0.080     2         0      63 %
23, t6 check  Run 23: the full layout     sign-off slack  0.480     0         0.086     --        --     63 %
23            Run 23: the full layout     final           0.117     0         0.081     1         0      64 %
23, check     Run 23: the full layout     sign-off slack  0.300     0         0.084     --        --     64 %
23, no DRC    Run 23: the full layout     sign-off        0.300     0         0.084     --        --     64 %
24            Run 24: the trunk jog       final           0.117     0         0.081     1         0      64 %
24, check     Run 24: the trunk jog       sign-off slack  0.300     0         0.084     --        --     64 %
24, sign-off  Whole sign-off of run 24    sign-off        0.300     0         0.084     --        --     64 %
24, release   Whole sign-off of run 24    release         0.300     0         0.084     --        --     64 %
============  ==========================  ==============  ========  ========  ========  ========  =====  ======

The trial's slack is that of cells alone, without wires. The sign-off row
gives the command's own figures, over both modes and three corners, and
run 21's release row those of the release run from a fresh clone. A dash in the
overflow column is a run whose figure was not kept. Every final run had
no antenna violation by the router's check.

From run 15 on, the clock gates are ``sg13g2_lgcp_1`` with the scan
enable ORed into the enable (DR-18 of the design review). From run 17 on,
the line buffer is the two-ring design of DR-21, and run 17a was its
first build, stopped after the global route's repair.

From run 18 on, the repairs after placement spend less area (the repair
hook of ``tools/README.rst``), and from run 19 on a recovery stage follows
the ECO stage (DR-22 to DR-25). The area breakdown of run 17 gives the
causes, and the record of runs 18 to 20 the trials that were judged at
the first global route. Run 20 was first built in a trial folder from
run 19's clock-tree database, and its sign-off row comes from a build of
its commit in an empty folder. That whole sign-off failed the
electrical check on the slew at six SRAM pins, so run 20 is not signed
off and its figures were not recorded. Run 21 buffers the SRAM data pins
that miss their slew limit; its row "check" is the sign-off's slack and
electrical checks on the trial build, which both passed. Its whole
sign-off passed in an empty build folder, and ``runs/signoff.csv`` holds
its figures; a release run from a fresh clone passed too. Run 21 is
release 1.4.

Run 22 is no new layout: it is release 1.4's routed database, rebuilt
from that release's commit, with the scan enable qualifier and a port
buffer put in by an ECO stage (DR-26 to DR-30). Its first global route
is release 1.4's. Its row "check" is the sign-off's slack, electrical,
frozen, logic and function checks on the trial build (Runs, run 22).
Run 22 is release 1.5.

Run 23 lays out release 1.6 in full again, from synthesis, with the
pins of release 1.4 (DR-31 to DR-36). Its trials 1 to 6 changed the
flow, and trial 7, which is run 23, the RTL of the crossing too; trial
6's whole sign-off stopped on the locked testbench. The rows "check"
are the sign-off's slack and electrical checks on a trial's build; that
of trial 4 failed the electrical check. The row "no DRC" is every check
of the sign-off but DRC on a clean build of run 23, which all passed.
Run 23 is not signed off: its rule report fails on 0.48 um of trunk
wire below Metal4, and its whole sign-off, with DRC, did not run (Runs,
run 23).

Run 24 is run 23's flow with that jog straightened on the wire after the
routing rounds (DR-37). Its row "check" is the sign-off's slack and
electrical checks on its clean build. Its whole sign-off passed on that
build, and a release run from a fresh clone passed too. Run 24 is
release 1.6.

From run 12 on, the flow's timing uses its own parasitics and the kit's
cell library, which reads setup up to 0.23 ns slower than the older
revision that the sign-off reads (the parasitics correlation record).

``runs/signoff.csv`` holds the figures of the whole sign-off of run 24.
The sign-off command wrote it (``--record``), and its record check
compares later runs with it; the whole sign-offs of runs 17, 21 and 22
wrote it before. The mutants that survive are treated in the record of
mutant survivors.

The project's own layout checks, the rule report and the TopMetal2
check, were seen failing on copies of the final layouts of runs 10, 11,
14 and 16 with one defect each, as the record of the own layout checks seen
failing gives.

The hand-off views were first built from run 10's final database and
checked as the record of the hand-off views of run 10 describes. Those of
release 1.0 come from run 11, and their checks are in the record of run
11's sign-off. Those of release 1.1 come from run 14, written with the
transition limit that the record of the hand-off Liberty check of run 11
explains, and their checks are in the record of run 14's sign-off.
Those of release 1.2 come from run 16, and their checks are in the
record of run 16's sign-off.
