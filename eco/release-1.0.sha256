# Release-1.0 layout as rebuilt by make synth layout (8 threads) from a clean checkout of commit
# dd9f944 on 2026-12-23; the ECO's base must equal it
fbef29da81b49c0c7b2fa41c76ebd43e4886a6b1ebffc95994a09f3b88f721fa  build/flow/results/asap7/wadmal_pse/base/6_final.def
262562151cce3a3aef78b885d782d44d8818284b18b669082eb541190003292f  build/flow/results/asap7/wadmal_pse/base/5_2_route.odb
