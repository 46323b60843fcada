0127e3b73e586b43bd7e73dc18d1059617ad0cd57ee8ce33cdffc0ccff62daf2  final.def
42bf7cc78a0354ec01e9e93f782bcdff2a1bcb9e7663d7b31d88456a09eaeb67  final.v
