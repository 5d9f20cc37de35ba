# Release-1.4 layout of sign-off run 9 (make signoff from a clean checkout of commit e73c5dc on
# 2026-12-24), read from that run's own build folder; the working build of the ECO's record holds the
# same files. make r14-layout-check holds a rebuild to it
f64cc6d70b5f2e17d2b2c6665127c4a77d79db8a316ffe78c42c9e5b11befb1c  build/flow/results/asap7/wadmal_pse/r14/6_final.def
7a79b63cfafcc63c0f442c35638e7b015379a93e8b0b59f5c734d336870b55ba  build/flow/results/asap7/wadmal_pse/r14/5_route.odb
