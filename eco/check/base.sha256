# SHA-256 of release 3.2's final DEF, as make builds it at THREADS=8, the base of the metal-only ECO check
226fa209865fc0f93f8678492d6c24f03e95546b2571ab2460906238eb4b2d90  build/final/assabet_ncc.def
