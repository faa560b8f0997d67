# SHA-256 of release 3.0's final DEF, as make builds it at THREADS=8, the base of the metal-only ECO check
571697e0efb403d88387ac58368b06140ca05a2617cb5959778291e092fc4168  build/final/assabet_ncc.def
