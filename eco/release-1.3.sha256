# Release-1.3 layout of sign-off run 6 (make signoff from a clean checkout of commit 956482d on
# 2026-12-24), read from that run's own build folder; trial 7 of the ECO and the working build of
# the DRC run on the ECO's tiles hold the same files. make r13-layout-check holds a rebuild to it
fe3b11068748988febeba007ea148201551d9149dcf5c9063b98569b93c8c338  build/flow/results/asap7/wadmal_pse/r13/6_final.def
bf47e07e5b43593e722dd4f3cfc1cb4ee8733a918b689a3681feef8a87e2bd9a  build/flow/results/asap7/wadmal_pse/r13/5_route.odb
