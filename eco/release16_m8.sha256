# Routed DEF and GDS of the eight-survivor derivative's second revision (release 1.6), from make SURVIVORS=8 at 8 threads; the release run's clean build must give the same
192e979071dc377fc1088ca52a8641aa012c18648f811fde6448be3785a60d2f  build/m8/flow/final/pasni_det.def
dfbc42a5d32efdd49319e7e706f80a6459bbe56be6796888ab2537abf019a911  build/m8/flow/final/pasni_det.gds
