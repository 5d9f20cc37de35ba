# Release-1.2 layout as rebuilt by make base-synth layout eco-base-check synth eco-layout eco-layout-check
# r12-layout (8 threads) from a clean checkout of commit b2d0d70 on 2026-12-24, equal byte for byte to
# the working build of the same flow made on 2026-12-24; no checksum of sign-off run 5's own build was
# recorded. make r12-layout-check holds the rebuild to it
c9f79079f966466f964bfa0f5420cd9cf8692001c0fd3df99bbc196f6b46b97b  build/flow/results/asap7/wadmal_pse/r12/6_final.def
df47f1f8e6fcd0c303ff634b63a26b3598a14b79357e010d52d75aeebed35312  build/flow/results/asap7/wadmal_pse/r12/5_route.odb
