# Release-1.3 layout as built by make signoff from a clean checkout of commit 956482d on 2026-12-24
# (sign-off run 6), equal byte for byte to trial 7 of the ECO in another checkout and to the working
# build in which the DRC run of the ECO's tiles was made. make r13-layout-check holds a rebuild to it
fe3b11068748988febeba007ea148201551d9149dcf5c9063b98569b93c8c338  build/flow/results/asap7/wadmal_pse/r13/6_final.def
bf47e07e5b43593e722dd4f3cfc1cb4ee8733a918b689a3681feef8a87e2bd9a  build/flow/results/asap7/wadmal_pse/r13/5_route.odb
