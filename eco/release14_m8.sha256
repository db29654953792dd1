# Routed DEF and GDS of the eight-survivor derivative in release 1.4 (a7a564b), from its release run: a clean clone, an empty build folder, 8 threads
a5222cc127dfd2143054d62d43f50aa1e45f252546dad475332ecd7b458bd788  build/m8/flow/final/pasni_det.def
c1d8d831437f6a947a4a1895adb3213b58281d16427f2fec89fb84f4df2694c2  build/m8/flow/final/pasni_det.gds
