# Routed DEF and GDS of release 1.2 (99739e2), from its release run: a clean clone, an empty build folder, 8 threads
6d9f99f38443fb10d33bf9fef2bbc07b08df86aed6dffb6e9e3f2e133ea881b0  build/flow/final/pasni_det.def
8d8a346e3346474f3f64f03cb99c0ea5c450129e2fb6fa559efc5de03f6a641f  build/flow/final/pasni_det.gds
bf2a4bc209d870da5f201be50b68f755eec4c6dfb224f928798d14e3093b742b  build/950/flow/final/pasni_det.def
01b097ce94c9d6b5ed13b8c5fe0580a42d1613042208df919cb8d5d260a913c8  build/950/flow/final/pasni_det.gds
