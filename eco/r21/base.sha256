# SHA-256 of release 2.0's final DEF (release run G), the base of revision 2.1
dc68b44750d9bca760f5790a2e09a36a93ad3be879d5765b70c5a83c1830e10a  build/final/assabet_ncc.def
