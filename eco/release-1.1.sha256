# Release-1.1 layout as rebuilt by make base-synth layout synth eco-layout (4 threads) from commit 90e0089
# on 2026-12-23, equal byte for byte to the ECO'd layout that commit 15a8c00 built; make
# eco-layout-check holds the rebuild to it
69d2d4abd7debba0d67fe0ea0f5cc6353746a41f78584a7cc403a29cfc1b57f7  build/flow/results/asap7/wadmal_pse/eco/6_final.def
cdd7bf84705de1fdbe248e8dd71331acb185b0306b0c0b3f72b095cf9dc9451d  build/flow/results/asap7/wadmal_pse/eco/5_route.odb
