Run r049: the top built on the views of the bank that make gives
================================================================

``make bank-views`` on the signed-off bank of run r048, then ``make top`` at commit a05fbde (its flow files are
those of 14ffb58), with 7 threads on cores 8 to 14, in a new build folder. Synthesis started at 12:05 and global
route ended at 13:16; the detailed route was stopped in its second iteration.

The flow's own reports (functional timing with scan_en left free; setup at SS, hold at FF):

============================================  =========================================
Stage                                         setup / hold
============================================  =========================================
placed (placement estimate)                   -238.2 ps (TNS -37.3 ns) / +2.0 ps
clock tree built, before its repair           -247.4 ps (TNS -150.6 ns) / -81.4 ps
after the tree's repair                       -116.1 ps (TNS -58.1 ns) / +14.7 ps
global route                                  overflow 0; timing not reported by the stage
============================================  =========================================

The placed worst paths end at ``scan_out[83]`` and ``scan_out[81]`` (-238.2 and -162.3 ps): a port front's and a
staging entry's last flop, 12 to 13 wire repeaters across the die to the scan output, which the top's constraints
time against clk with a 470 ps output budget in every mode. The worst register-to-register path placed is side
queue 6 into the allocator's credit register (-149.8 ps). Run r046 (commit d4bb83c, on the bank of run r042) read
-470.2 ps placed and -249.5 ps after the tree's repair; run r043 -184.5 and -82.2 ps. The top's placement moves far
between builds for small causes (here a new bank view), as run r046 found; that was not read further.

The detailed route read 74,007 violations after its first iteration, and 33,985 at 90% of the next after another
32 minutes, with 35.4 GB of memory; it was stopped there, since it could not end before this session's stop, and left no
database.
