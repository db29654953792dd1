# Routed DEF and GDS of the six configurations of release 1.4 (a7a564b), from its release run: a clean clone, an empty build folder, 8 threads
6d9f99f38443fb10d33bf9fef2bbc07b08df86aed6dffb6e9e3f2e133ea881b0  build/flow/final/pasni_det.def
8d8a346e3346474f3f64f03cb99c0ea5c450129e2fb6fa559efc5de03f6a641f  build/flow/final/pasni_det.gds
e7918e42580d8b586875c3af875f3d2ffef42b04c29d3c864c32b60e013bf471  build/eco/final/pasni_det.def
136d6e07269d078c3f24248f43195d7c0162445d0ee4dd2413d45821e2cc6a9c  build/eco/final/pasni_det.gds
bf2a4bc209d870da5f201be50b68f755eec4c6dfb224f928798d14e3093b742b  build/950/flow/final/pasni_det.def
01b097ce94c9d6b5ed13b8c5fe0580a42d1613042208df919cb8d5d260a913c8  build/950/flow/final/pasni_det.gds
fd48935f02aaa2636aeeab0b6727bce59b1492065d7cb595438e3d36683a7f02  build/metal/final/pasni_det.def
c3a158b1534ea86585a9a78ed2dfdbf55b764afcf86c1b94aba547f08c7a3e77  build/metal/final/pasni_det.gds
2fa676400dbc20d2c97bb8982592d0241ab7ebdd88e5b91bf0397417321bbda0  build/950/metal/final/pasni_det.def
fbd80c5108e86cb811af4f2baa6eb7e89d0b6ed3a5ceb4702ffdf08a8e02f127  build/950/metal/final/pasni_det.gds
a5222cc127dfd2143054d62d43f50aa1e45f252546dad475332ecd7b458bd788  build/m8/flow/final/pasni_det.def
c1d8d831437f6a947a4a1895adb3213b58281d16427f2fec89fb84f4df2694c2  build/m8/flow/final/pasni_det.gds
