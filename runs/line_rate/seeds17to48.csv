entries,round_trip,case,op,start,seed,first_lines,interval,window_interval,problem
48,349,read-zero-s1,read,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
48,349,read-split1-s1,read,split1,1,0 1 0 1 0 1 0 1,8.0,8.0,
48,349,read-split2-s1,read,split2,1,0 2 0 2 0 2 0 2,8.0,8.0,
48,349,read-host-s1,read,host,1,0 1 2 3 4 5 6 7,8.0,8.0,
48,349,write-zero-s1,write,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
48,349,write-split1-s1,write,split1,1,0 1 0 1 0 1 0 1,8.00002,8.0032,
48,349,write-split2-s1,write,split2,1,0 2 0 2 0 2 0 2,8.0,8.0,
48,349,write-host-s1,write,host,1,0 1 2 3 4 5 6 7,8.0,8.0,
48,349,mix-zero-s1,mix,zero,1,0 0 0 0 0 0 0 0,7.72295,7.7226,
48,349,read-random-s17,read,random,17,442 903 770 226 851 298 332 392,8.0,8.0,
48,349,write-random-s17,write,random,17,442 903 770 226 851 298 332 392,8.0,8.0,
48,349,mix-random-s17,mix,random,17,442 903 770 226 851 298 332 392,7.72474,7.7256,
48,349,mix-zero-s17,mix,zero,17,0 0 0 0 0 0 0 0,7.72614,7.7328,
48,349,read-random-s18,read,random,18,456 820 501 756 835 205 874 634,8.0,8.0,
48,349,write-random-s18,write,random,18,456 820 501 756 835 205 874 634,8.0,8.0,
48,349,mix-random-s18,mix,random,18,456 820 501 756 835 205 874 634,7.72384,7.7256,
48,349,mix-zero-s18,mix,zero,18,0 0 0 0 0 0 0 0,7.72228,7.7238,
48,349,read-random-s19,read,random,19,442 229 84 42 370 816 795 484,8.0,8.0,
48,349,write-random-s19,write,random,19,442 229 84 42 370 816 795 484,8.00107,8.004,
48,349,mix-random-s19,mix,random,19,442 229 84 42 370 816 795 484,7.72053,7.7256,
48,349,mix-zero-s19,mix,zero,19,0 0 0 0 0 0 0 0,7.72126,7.727,
48,349,read-random-s20,read,random,20,418 84 1010 986 503 415 776 799,8.0,8.0,
48,349,write-random-s20,write,random,20,418 84 1010 986 503 415 776 799,8.00008,8.0,
48,349,mix-random-s20,mix,random,20,418 84 1010 986 503 415 776 799,7.72663,7.7302,
48,349,mix-zero-s20,mix,zero,20,0 0 0 0 0 0 0 0,7.72435,7.7228,
48,349,read-random-s21,read,random,21,464 901 595 260 966 610 889 129,8.0,8.0,
48,349,write-random-s21,write,random,21,464 901 595 260 966 610 889 129,8.0,8.0,
48,349,mix-random-s21,mix,random,21,464 901 595 260 966 610 889 129,7.72106,7.7266,
48,349,mix-zero-s21,mix,zero,21,0 0 0 0 0 0 0 0,7.72413,7.7244,
48,349,read-random-s22,read,random,22,418 822 164 786 982 901 351 883,8.0,8.0,
48,349,write-random-s22,write,random,22,418 822 164 786 982 901 351 883,8.0,8.0,
48,349,mix-random-s22,mix,random,22,418 822 164 786 982 901 351 883,7.71949,7.7224,
48,349,mix-zero-s22,mix,zero,22,0 0 0 0 0 0 0 0,7.72049,7.721,
48,349,read-random-s23,read,random,23,464 231 261 460 487 120 302 237,8.0,8.0,
48,349,write-random-s23,write,random,23,464 231 261 460 487 120 302 237,8.0,8.0,
48,349,mix-random-s23,mix,random,23,464 231 261 460 487 120 302 237,7.72224,7.7228,
48,349,mix-zero-s23,mix,zero,23,0 0 0 0 0 0 0 0,7.72514,7.7254,
48,349,read-random-s24,read,random,24,162 232 107 1020 595 830 703 157,8.0,8.0,
48,349,write-random-s24,write,random,24,162 232 107 1020 595 830 703 157,8.0,8.0,
48,349,mix-random-s24,mix,random,24,162 232 107 1020 595 830 703 157,7.72165,7.7222,
48,349,mix-zero-s24,mix,zero,24,0 0 0 0 0 0 0 0,7.72028,7.7252,
48,349,read-random-s25,read,random,25,208 825 458 290 98 195 718 771,8.0,8.0,
48,349,write-random-s25,write,random,25,208 825 458 290 98 195 718 771,8.0,8.0,
48,349,mix-random-s25,mix,random,25,208 825 458 290 98 195 718 771,7.72439,7.7286,
48,349,mix-zero-s25,mix,zero,25,0 0 0 0 0 0 0 0,7.71996,7.7238,
48,349,read-random-s26,read,random,26,162 906 829 820 114 292 232 241,8.0,8.0,
48,349,write-random-s26,write,random,26,162 906 829 820 114 292 232 241,8.0,8.0,
48,349,mix-random-s26,mix,random,26,162 906 829 820 114 292 232 241,7.72515,7.7262,
48,349,mix-zero-s26,mix,zero,26,0 0 0 0 0 0 0 0,7.71824,7.7202,
48,349,read-random-s27,read,random,27,208 91 668 490 579 729 153 879,8.0,8.0,
48,349,write-random-s27,write,random,27,208 91 668 490 579 729 153 879,8.0,8.0,
48,349,mix-random-s27,mix,random,27,208 91 668 490 579 729 153 879,7.72416,7.726,
48,349,mix-zero-s27,mix,zero,27,0 0 0 0 0 0 0 0,7.72243,7.7248,
48,349,read-random-s28,read,random,28,200 234 314 538 710 118 138 404,8.0,8.0,
48,349,write-random-s28,write,random,28,200 234 314 538 710 118 138 404,8.0,8.0,
48,349,mix-random-s28,mix,random,28,200 234 314 538 710 118 138 404,7.72911,7.7298,
48,349,mix-zero-s28,mix,zero,28,0 0 0 0 0 0 0 0,7.72337,7.7276,
48,349,read-random-s29,read,random,29,186 827 155 196 247 907 251 522,8.0,8.0,
48,349,write-random-s29,write,random,29,186 827 155 196 247 907 251 522,8.0,8.0,
48,349,mix-random-s29,mix,random,29,186 827 155 196 247 907 251 522,7.71995,7.7242,
48,349,mix-zero-s29,mix,zero,29,0 0 0 0 0 0 0 0,7.71811,7.7206,
48,349,read-random-s30,read,random,30,200 904 620 722 231 620 733 504,8.0,8.0,
48,349,write-random-s30,write,random,30,200 904 620 722 231 620 733 504,8.0,8.0,
48,349,mix-random-s30,mix,random,30,200 904 620 722 231 620 733 504,7.7282,7.7294,
48,349,mix-zero-s30,mix,zero,30,0 0 0 0 0 0 0 0,7.7227,7.722,
48,349,read-random-s31,read,random,31,186 89 973 12 726 401 684 614,8.0,8.0,
48,349,write-random-s31,write,random,31,186 89 973 12 726 401 684 614,8.0,8.0,
48,349,mix-random-s31,mix,random,31,186 89 973 12 726 401 684 614,7.7242,7.7286,
48,349,mix-zero-s31,mix,zero,31,0 0 0 0 0 0 0 0,7.72079,7.7264,
48,349,read-random-s32,read,random,32,808 727 280 10 772 685 556 361,8.0,8.0,
48,349,write-random-s32,write,random,32,808 727 280 10 772 685 556 361,8.0,8.0,
48,349,mix-random-s32,mix,random,32,808 727 280 10 772 685 556 361,7.72521,7.7284,
48,349,mix-zero-s32,mix,zero,32,0 0 0 0 0 0 0 0,7.72307,7.721,
48,349,read-random-s33,read,random,33,858 262 185 724 309 336 605 759,8.0,8.0,
48,349,write-random-s33,write,random,33,858 262 185 724 309 336 605 759,8.0,8.0,
48,349,mix-random-s33,mix,random,33,858 262 185 724 309 336 605 759,7.72602,7.728,
48,349,mix-zero-s33,mix,zero,33,0 0 0 0 0 0 0 0,7.7239,7.7252,
48,349,read-random-s34,read,random,34,808 437 590 194 293 183 123 261,8.0,8.0,
48,349,write-random-s34,write,random,34,808 437 590 194 293 183 123 261,8.0,8.0016,
48,349,mix-random-s34,mix,random,34,808 437 590 194 293 183 123 261,7.72678,7.7278,
48,349,mix-zero-s34,mix,zero,34,0 0 0 0 0 0 0 0,7.72392,7.7256,
48,349,read-random-s35,read,random,35,858 612 1007 540 788 842 10 667,8.0,8.0,
48,349,write-random-s35,write,random,35,858 612 1007 540 788 842 10 667,8.0,8.0,
48,349,mix-random-s35,mix,random,35,858 612 1007 540 788 842 10 667,7.72652,7.7254,
48,349,mix-zero-s35,mix,zero,35,0 0 0 0 0 0 0 0,7.72727,7.7324,
48,349,read-random-s36,read,random,36,834 725 73 492 913 485 25 96,8.0,8.0,
48,349,write-random-s36,write,random,36,834 725 73 492 913 485 25 96,8.0,8.0,
48,349,mix-random-s36,mix,random,36,834 725 73 492 913 485 25 96,7.72272,7.7304,
48,349,mix-zero-s36,mix,zero,36,0 0 0 0 0 0 0 0,7.72211,7.7258,
48,349,read-random-s37,read,random,37,816 260 488 818 416 536 104 1022,8.0,8.0,
48,349,write-random-s37,write,random,37,816 260 488 818 416 536 104 1022,8.00017,8.0,
48,349,mix-random-s37,mix,random,37,816 260 488 818 416 536 104 1022,7.72357,7.7266,
48,349,mix-zero-s37,mix,zero,37,0 0 0 0 0 0 0 0,7.72308,7.7302,
48,349,read-random-s38,read,random,38,834 439 799 292 432 1023 590 12,8.0,8.0,
48,349,write-random-s38,write,random,38,834 439 799 292 432 1023 590 12,8.0,8.0,
48,349,mix-random-s38,mix,random,38,834 439 799 292 432 1023 590 12,7.72103,7.7228,
48,349,mix-zero-s38,mix,zero,38,0 0 0 0 0 0 0 0,7.72444,7.7252,
48,349,read-random-s39,read,random,39,816 614 702 1018 897 2 575 914,8.0,8.0,
48,349,write-random-s39,write,random,39,816 614 702 1018 897 2 575 914,8.0,8.0,
48,349,mix-random-s39,mix,random,39,816 614 702 1018 897 2 575 914,7.7254,7.7234,
48,349,mix-zero-s39,mix,zero,39,0 0 0 0 0 0 0 0,7.72123,7.7238,
48,349,read-random-s40,read,random,40,578 617 976 458 53 836 430 994,8.0,8.0,
48,349,write-random-s40,write,random,40,578 617 976 458 53 836 430 994,8.0,8.0,
48,349,mix-random-s40,mix,random,40,578 617 976 458 53 836 430 994,7.71873,7.7228,
48,349,mix-zero-s40,mix,zero,40,0 0 0 0 0 0 0 0,7.72617,7.7284,
48,349,read-random-s41,read,random,41,560 440 625 788 516 185 479 124,8.0,8.0,
48,349,write-random-s41,write,random,41,560 440 625 788 516 185 479 124,8.0,8.0,
48,349,mix-random-s41,mix,random,41,560 440 625 788 516 185 479 124,7.72205,7.7246,
48,349,mix-zero-s41,mix,zero,41,0 0 0 0 0 0 0 0,7.72308,7.7218,
48,349,read-random-s42,read,random,42,578 267 134 258 532 350 1017 910,8.0,8.0,
48,349,write-random-s42,write,random,42,578 267 134 258 532 350 1017 910,8.0,8.0,
48,349,mix-random-s42,mix,random,42,578 267 134 258 532 350 1017 910,7.71984,7.7218,
48,349,mix-zero-s42,mix,zero,42,0 0 0 0 0 0 0 0,7.72361,7.7234,
48,349,read-random-s43,read,random,43,560 730 295 988 37 675 904 16,8.0,8.0,
48,349,write-random-s43,write,random,43,560 730 295 988 37 675 904 16,8.0,8.0,
48,349,mix-random-s43,mix,random,43,560 730 295 988 37 675 904 16,7.72704,7.7266,
48,349,mix-zero-s43,mix,zero,43,0 0 0 0 0 0 0 0,7.72062,7.7218,
48,349,read-random-s44,read,random,44,552 619 641 44 160 12 923 747,8.0,8.0,
48,349,write-random-s44,write,random,44,552 619 641 44 160 12 923 747,8.0,8.0,
48,349,mix-random-s44,mix,random,44,552 619 641 44 160 12 923 747,7.72056,7.7252,
48,349,mix-zero-s44,mix,zero,44,0 0 0 0 0 0 0 0,7.72234,7.7266,
48,349,read-random-s45,read,random,45,602 442 800 754 657 1009 1002 373,8.0,8.0,
48,349,write-random-s45,write,random,45,602 442 800 754 657 1009 1002 373,8.0,8.0,
48,349,mix-random-s45,mix,random,45,602 442 800 754 657 1009 1002 373,7.72028,7.7266,
48,349,mix-zero-s45,mix,zero,45,0 0 0 0 0 0 0 0,7.71852,7.7266,
48,349,read-random-s46,read,random,46,552 265 471 228 641 534 460 647,8.0,8.0,
48,349,write-random-s46,write,random,46,552 265 471 228 641 534 460 647,8.00001,8.004,
48,349,mix-random-s46,mix,random,46,552 265 471 228 641 534 460 647,7.72308,7.7218,
48,349,mix-zero-s46,mix,zero,46,0 0 0 0 0 0 0 0,7.72085,7.721,
48,349,read-random-s47,read,random,47,602 728 118 570 176 491 445 281,8.0,8.0,
48,349,write-random-s47,write,random,47,602 728 118 570 176 491 445 281,8.00001,8.0,
48,349,mix-random-s47,mix,random,47,602 728 118 570 176 491 445 281,7.71957,7.7226,
48,349,mix-zero-s47,mix,zero,47,0 0 0 0 0 0 0 0,7.72322,7.724,
48,349,read-random-s48,read,random,48,330 784 372 712 985 630 721 642,8.0,8.0,
48,349,write-random-s48,write,random,48,330 784 372 712 985 630 721 642,8.0,8.0,
48,349,mix-random-s48,mix,random,48,330 784 372 712 985 630 721 642,7.71846,7.7242,
48,349,mix-zero-s48,mix,zero,48,0 0 0 0 0 0 0 0,7.71851,7.722,
48,384,read-zero-s1,read,zero,1,0 0 0 0 0 0 0 0,8.33335,8.3328,
48,384,read-split1-s1,read,split1,1,0 1 0 1 0 1 0 1,8.33335,8.3328,
48,384,read-split2-s1,read,split2,1,0 2 0 2 0 2 0 2,8.36232,8.3632,
48,384,read-host-s1,read,host,1,0 1 2 3 4 5 6 7,8.33334,8.3328,
48,384,write-zero-s1,write,zero,1,0 0 0 0 0 0 0 0,8.41668,8.416,
48,384,write-split1-s1,write,split1,1,0 1 0 1 0 1 0 1,8.41668,8.416,
48,384,write-split2-s1,write,split2,1,0 2 0 2 0 2 0 2,8.48267,8.4832,
48,384,write-host-s1,write,host,1,0 1 2 3 4 5 6 7,8.47509,8.4752,
48,384,mix-zero-s1,mix,zero,1,0 0 0 0 0 0 0 0,8.4275,8.4262,
48,384,read-random-s17,read,random,17,442 903 770 226 851 298 332 392,8.35187,8.3512,
48,384,write-random-s17,write,random,17,442 903 770 226 851 298 332 392,8.48105,8.48,
48,384,mix-random-s17,mix,random,17,442 903 770 226 851 298 332 392,8.43629,8.4348,
48,384,mix-zero-s17,mix,zero,17,0 0 0 0 0 0 0 0,8.43626,8.4382,
48,384,read-random-s18,read,random,18,456 820 501 756 835 205 874 634,8.35947,8.3598,
48,384,write-random-s18,write,random,18,456 820 501 756 835 205 874 634,8.41668,8.416,
48,384,mix-random-s18,mix,random,18,456 820 501 756 835 205 874 634,8.43131,8.4308,
48,384,mix-zero-s18,mix,zero,18,0 0 0 0 0 0 0 0,8.43281,8.432,
48,384,read-random-s19,read,random,19,442 229 84 42 370 816 795 484,8.34322,8.3432,
48,384,write-random-s19,write,random,19,442 229 84 42 370 816 795 484,8.47998,8.48,
48,384,mix-random-s19,mix,random,19,442 229 84 42 370 816 795 484,8.43252,8.4298,
48,384,mix-zero-s19,mix,zero,19,0 0 0 0 0 0 0 0,8.43105,8.4306,
48,384,read-random-s20,read,random,20,418 84 1010 986 503 415 776 799,8.33334,8.3328,
48,384,write-random-s20,write,random,20,418 84 1010 986 503 415 776 799,8.4684,8.4704,
48,384,mix-random-s20,mix,random,20,418 84 1010 986 503 415 776 799,8.43553,8.4348,
48,384,mix-zero-s20,mix,zero,20,0 0 0 0 0 0 0 0,8.43211,8.4328,
48,384,read-random-s21,read,random,21,464 901 595 260 966 610 889 129,8.37038,8.3704,
48,384,write-random-s21,write,random,21,464 901 595 260 966 610 889 129,8.4286,8.428,
48,384,mix-random-s21,mix,random,21,464 901 595 260 966 610 889 129,8.43603,8.4358,
48,384,mix-zero-s21,mix,zero,21,0 0 0 0 0 0 0 0,8.43334,8.4354,
48,384,read-random-s22,read,random,22,418 822 164 786 982 901 351 883,8.35982,8.36,
48,384,write-random-s22,write,random,22,418 822 164 786 982 901 351 883,8.42708,8.4264,
48,384,mix-random-s22,mix,random,22,418 822 164 786 982 901 351 883,8.43537,8.434,
48,384,mix-zero-s22,mix,zero,22,0 0 0 0 0 0 0 0,8.43354,8.4318,
48,384,read-random-s23,read,random,23,464 231 261 460 487 120 302 237,8.36595,8.3664,
48,384,write-random-s23,write,random,23,464 231 261 460 487 120 302 237,8.45634,8.456,
48,384,mix-random-s23,mix,random,23,464 231 261 460 487 120 302 237,8.43159,8.4302,
48,384,mix-zero-s23,mix,zero,23,0 0 0 0 0 0 0 0,8.43316,8.4348,
48,384,read-random-s24,read,random,24,162 232 107 1020 595 830 703 157,8.37096,8.3712,
48,384,write-random-s24,write,random,24,162 232 107 1020 595 830 703 157,8.44047,8.4406,
48,384,mix-random-s24,mix,random,24,162 232 107 1020 595 830 703 157,8.43465,8.4348,
48,384,mix-zero-s24,mix,zero,24,0 0 0 0 0 0 0 0,8.42645,8.4264,
48,384,read-random-s25,read,random,25,208 825 458 290 98 195 718 771,8.35089,8.3512,
48,384,write-random-s25,write,random,25,208 825 458 290 98 195 718 771,8.41667,8.4176,
48,384,mix-random-s25,mix,random,25,208 825 458 290 98 195 718 771,8.43343,8.4354,
48,384,mix-zero-s25,mix,zero,25,0 0 0 0 0 0 0 0,8.43407,8.4368,
48,384,read-random-s26,read,random,26,162 906 829 820 114 292 232 241,8.39854,8.4,
48,384,write-random-s26,write,random,26,162 906 829 820 114 292 232 241,8.48869,8.488,
48,384,mix-random-s26,mix,random,26,162 906 829 820 114 292 232 241,8.43108,8.431,
48,384,mix-zero-s26,mix,zero,26,0 0 0 0 0 0 0 0,8.43262,8.434,
48,384,read-random-s27,read,random,27,208 91 668 490 579 729 153 879,8.37159,8.3712,
48,384,write-random-s27,write,random,27,208 91 668 490 579 729 153 879,8.48336,8.4832,
48,384,mix-random-s27,mix,random,27,208 91 668 490 579 729 153 879,8.43228,8.4348,
48,384,mix-zero-s27,mix,zero,27,0 0 0 0 0 0 0 0,8.43376,8.4348,
48,384,read-random-s28,read,random,28,200 234 314 538 710 118 138 404,8.33335,8.3328,
48,384,write-random-s28,write,random,28,200 234 314 538 710 118 138 404,8.41668,8.416,
48,384,mix-random-s28,mix,random,28,200 234 314 538 710 118 138 404,8.43415,8.435,
48,384,mix-zero-s28,mix,zero,28,0 0 0 0 0 0 0 0,8.43211,8.4358,
48,384,read-random-s29,read,random,29,186 827 155 196 247 907 251 522,8.36514,8.3654,
48,384,write-random-s29,write,random,29,186 827 155 196 247 907 251 522,8.51868,8.52,
48,384,mix-random-s29,mix,random,29,186 827 155 196 247 907 251 522,8.43103,8.4318,
48,384,mix-zero-s29,mix,zero,29,0 0 0 0 0 0 0 0,8.43503,8.4372,
48,384,read-random-s30,read,random,30,200 904 620 722 231 620 733 504,8.401,8.4,
48,384,write-random-s30,write,random,30,200 904 620 722 231 620 733 504,8.50002,8.4992,
48,384,mix-random-s30,mix,random,30,200 904 620 722 231 620 733 504,8.43464,8.4358,
48,384,mix-zero-s30,mix,zero,30,0 0 0 0 0 0 0 0,8.43674,8.4344,
48,384,read-random-s31,read,random,31,186 89 973 12 726 401 684 614,8.35517,8.3554,
48,384,write-random-s31,write,random,31,186 89 973 12 726 401 684 614,8.50931,8.508,
48,384,mix-random-s31,mix,random,31,186 89 973 12 726 401 684 614,8.43092,8.4314,
48,384,mix-zero-s31,mix,zero,31,0 0 0 0 0 0 0 0,8.43133,8.437,
48,384,read-random-s32,read,random,32,808 727 280 10 772 685 556 361,8.41665,8.4168,
48,384,write-random-s32,write,random,32,808 727 280 10 772 685 556 361,8.45075,8.4504,
48,384,mix-random-s32,mix,random,32,808 727 280 10 772 685 556 361,8.43335,8.4322,
48,384,mix-zero-s32,mix,zero,32,0 0 0 0 0 0 0 0,8.43061,8.432,
48,384,read-random-s33,read,random,33,858 262 185 724 309 336 605 759,8.35713,8.3584,
48,384,write-random-s33,write,random,33,858 262 185 724 309 336 605 759,8.48105,8.4794,
48,384,mix-random-s33,mix,random,33,858 262 185 724 309 336 605 759,8.4349,8.4352,
48,384,mix-zero-s33,mix,zero,33,0 0 0 0 0 0 0 0,8.43343,8.4384,
48,384,read-random-s34,read,random,34,808 437 590 194 293 183 123 261,8.3723,8.372,
48,384,write-random-s34,write,random,34,808 437 590 194 293 183 123 261,8.48266,8.4832,
48,384,mix-random-s34,mix,random,34,808 437 590 194 293 183 123 261,8.43283,8.435,
48,384,mix-zero-s34,mix,zero,34,0 0 0 0 0 0 0 0,8.43233,8.4344,
48,384,read-random-s35,read,random,35,858 612 1007 540 788 842 10 667,8.33334,8.3328,
48,384,write-random-s35,write,random,35,858 612 1007 540 788 842 10 667,8.44446,8.4448,
48,384,mix-random-s35,mix,random,35,858 612 1007 540 788 842 10 667,8.43474,8.432,
48,384,mix-zero-s35,mix,zero,35,0 0 0 0 0 0 0 0,8.43428,8.4318,
48,384,read-random-s36,read,random,36,834 725 73 492 913 485 25 96,8.33334,8.3328,
48,384,write-random-s36,write,random,36,834 725 73 492 913 485 25 96,8.44001,8.44,
48,384,mix-random-s36,mix,random,36,834 725 73 492 913 485 25 96,8.43571,8.437,
48,384,mix-zero-s36,mix,zero,36,0 0 0 0 0 0 0 0,8.43273,8.433,
48,384,read-random-s37,read,random,37,816 260 488 818 416 536 104 1022,8.33334,8.3328,
48,384,write-random-s37,write,random,37,816 260 488 818 416 536 104 1022,8.44001,8.44,
48,384,mix-random-s37,mix,random,37,816 260 488 818 416 536 104 1022,8.4338,8.435,
48,384,mix-zero-s37,mix,zero,37,0 0 0 0 0 0 0 0,8.434,8.4336,
48,384,read-random-s38,read,random,38,834 439 799 292 432 1023 590 12,8.35416,8.356,
48,384,write-random-s38,write,random,38,834 439 799 292 432 1023 590 12,8.41668,8.416,
48,384,mix-random-s38,mix,random,38,834 439 799 292 432 1023 590 12,8.4303,8.4314,
48,384,mix-zero-s38,mix,zero,38,0 0 0 0 0 0 0 0,8.43383,8.4358,
48,384,read-random-s39,read,random,39,816 614 702 1018 897 2 575 914,8.39702,8.396,
48,384,write-random-s39,write,random,39,816 614 702 1018 897 2 575 914,8.41667,8.416,
48,384,mix-random-s39,mix,random,39,816 614 702 1018 897 2 575 914,8.43033,8.4314,
48,384,mix-zero-s39,mix,zero,39,0 0 0 0 0 0 0 0,8.43062,8.4326,
48,384,read-random-s40,read,random,40,578 617 976 458 53 836 430 994,8.34724,8.3464,
48,384,write-random-s40,write,random,40,578 617 976 458 53 836 430 994,8.41668,8.416,
48,384,mix-random-s40,mix,random,40,578 617 976 458 53 836 430 994,8.43299,8.4324,
48,384,mix-zero-s40,mix,zero,40,0 0 0 0 0 0 0 0,8.43538,8.4368,
48,384,read-random-s41,read,random,41,560 440 625 788 516 185 479 124,8.33335,8.3328,
48,384,write-random-s41,write,random,41,560 440 625 788 516 185 479 124,8.41668,8.416,
48,384,mix-random-s41,mix,random,41,560 440 625 788 516 185 479 124,8.43813,8.4354,
48,384,mix-zero-s41,mix,zero,41,0 0 0 0 0 0 0 0,8.43519,8.435,
48,384,read-random-s42,read,random,42,578 267 134 258 532 350 1017 910,8.4101,8.412,
48,384,write-random-s42,write,random,42,578 267 134 258 532 350 1017 910,8.41667,8.4168,
48,384,mix-random-s42,mix,random,42,578 267 134 258 532 350 1017 910,8.4366,8.4378,
48,384,mix-zero-s42,mix,zero,42,0 0 0 0 0 0 0 0,8.43225,8.4362,
48,384,read-random-s43,read,random,43,560 730 295 988 37 675 904 16,8.33334,8.3328,
48,384,write-random-s43,write,random,43,560 730 295 988 37 675 904 16,8.41674,8.4168,
48,384,mix-random-s43,mix,random,43,560 730 295 988 37 675 904 16,8.43601,8.434,
48,384,mix-zero-s43,mix,zero,43,0 0 0 0 0 0 0 0,8.43278,8.4288,
48,384,read-random-s44,read,random,44,552 619 641 44 160 12 923 747,8.33335,8.3328,
48,384,write-random-s44,write,random,44,552 619 641 44 160 12 923 747,8.52003,8.52,
48,384,mix-random-s44,mix,random,44,552 619 641 44 160 12 923 747,8.4313,8.4348,
48,384,mix-zero-s44,mix,zero,44,0 0 0 0 0 0 0 0,8.43313,8.4344,
48,384,read-random-s45,read,random,45,602 442 800 754 657 1009 1002 373,8.33335,8.3328,
48,384,write-random-s45,write,random,45,602 442 800 754 657 1009 1002 373,8.45335,8.4528,
48,384,mix-random-s45,mix,random,45,602 442 800 754 657 1009 1002 373,8.43656,8.437,
48,384,mix-zero-s45,mix,zero,45,0 0 0 0 0 0 0 0,8.43372,8.44,
48,384,read-random-s46,read,random,46,552 265 471 228 641 534 460 647,8.36805,8.3678,
48,384,write-random-s46,write,random,46,552 265 471 228 641 534 460 647,8.45218,8.4576,
48,384,mix-random-s46,mix,random,46,552 265 471 228 641 534 460 647,8.43107,8.4286,
48,384,mix-zero-s46,mix,zero,46,0 0 0 0 0 0 0 0,8.43453,8.4344,
48,384,read-random-s47,read,random,47,602 728 118 570 176 491 445 281,8.33334,8.3328,
48,384,write-random-s47,write,random,47,602 728 118 570 176 491 445 281,8.44316,8.444,
48,384,mix-random-s47,mix,random,47,602 728 118 570 176 491 445 281,8.42906,8.4282,
48,384,mix-zero-s47,mix,zero,47,0 0 0 0 0 0 0 0,8.43167,8.4304,
48,384,read-random-s48,read,random,48,330 784 372 712 985 630 721 642,8.39854,8.4,
48,384,write-random-s48,write,random,48,330 784 372 712 985 630 721 642,8.41668,8.416,
48,384,mix-random-s48,mix,random,48,330 784 372 712 985 630 721 642,8.43524,8.434,
48,384,mix-zero-s48,mix,zero,48,0 0 0 0 0 0 0 0,8.43544,8.4344,
64,477,read-zero-s1,read,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
64,477,read-split1-s1,read,split1,1,0 1 0 1 0 1 0 1,8.0,8.0016,
64,477,read-split2-s1,read,split2,1,0 2 0 2 0 2 0 2,8.0,8.0032,
64,477,read-host-s1,read,host,1,0 1 2 3 4 5 6 7,8.0,8.0024,
64,477,write-zero-s1,write,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
64,477,write-split1-s1,write,split1,1,0 1 0 1 0 1 0 1,8.00003,8.0016,
64,477,write-split2-s1,write,split2,1,0 2 0 2 0 2 0 2,8.0,8.0024,
64,477,write-host-s1,write,host,1,0 1 2 3 4 5 6 7,8.0,8.004,
64,477,mix-zero-s1,mix,zero,1,0 0 0 0 0 0 0 0,7.79613,7.7986,
64,477,read-random-s17,read,random,17,442 903 770 226 851 298 332 392,8.0,8.0024,
64,477,write-random-s17,write,random,17,442 903 770 226 851 298 332 392,8.0,8.0,
64,477,mix-random-s17,mix,random,17,442 903 770 226 851 298 332 392,7.79499,7.8026,
64,477,mix-zero-s17,mix,zero,17,0 0 0 0 0 0 0 0,7.79374,7.7976,
64,477,read-random-s18,read,random,18,456 820 501 756 835 205 874 634,8.0,8.0024,
64,477,write-random-s18,write,random,18,456 820 501 756 835 205 874 634,8.0,8.0,
64,477,mix-random-s18,mix,random,18,456 820 501 756 835 205 874 634,7.79043,7.7954,
64,477,mix-zero-s18,mix,zero,18,0 0 0 0 0 0 0 0,7.79009,7.7922,
64,477,read-random-s19,read,random,19,442 229 84 42 370 816 795 484,8.0,8.0024,
64,477,write-random-s19,write,random,19,442 229 84 42 370 816 795 484,8.00292,8.0016,
64,477,mix-random-s19,mix,random,19,442 229 84 42 370 816 795 484,7.78862,7.7958,
64,477,mix-zero-s19,mix,zero,19,0 0 0 0 0 0 0 0,7.7899,7.7978,
64,477,read-random-s20,read,random,20,418 84 1010 986 503 415 776 799,8.0,8.0024,
64,477,write-random-s20,write,random,20,418 84 1010 986 503 415 776 799,8.00104,8.004,
64,477,mix-random-s20,mix,random,20,418 84 1010 986 503 415 776 799,7.78897,7.7958,
64,477,mix-zero-s20,mix,zero,20,0 0 0 0 0 0 0 0,7.78858,7.7936,
64,477,read-random-s21,read,random,21,464 901 595 260 966 610 889 129,8.0,8.0032,
64,477,write-random-s21,write,random,21,464 901 595 260 966 610 889 129,8.0,8.0,
64,477,mix-random-s21,mix,random,21,464 901 595 260 966 610 889 129,7.78834,7.792,
64,477,mix-zero-s21,mix,zero,21,0 0 0 0 0 0 0 0,7.79588,7.7998,
64,477,read-random-s22,read,random,22,418 822 164 786 982 901 351 883,8.0,8.0032,
64,477,write-random-s22,write,random,22,418 822 164 786 982 901 351 883,8.0,8.0,
64,477,mix-random-s22,mix,random,22,418 822 164 786 982 901 351 883,7.78814,7.7988,
64,477,mix-zero-s22,mix,zero,22,0 0 0 0 0 0 0 0,7.79624,7.8004,
64,477,read-random-s23,read,random,23,464 231 261 460 487 120 302 237,8.0,8.0024,
64,477,write-random-s23,write,random,23,464 231 261 460 487 120 302 237,8.0,8.0032,
64,477,mix-random-s23,mix,random,23,464 231 261 460 487 120 302 237,7.78475,7.794,
64,477,mix-zero-s23,mix,zero,23,0 0 0 0 0 0 0 0,7.79035,7.7926,
64,477,read-random-s24,read,random,24,162 232 107 1020 595 830 703 157,8.0,8.0024,
64,477,write-random-s24,write,random,24,162 232 107 1020 595 830 703 157,8.0,8.0008,
64,477,mix-random-s24,mix,random,24,162 232 107 1020 595 830 703 157,7.789,7.7948,
64,477,mix-zero-s24,mix,zero,24,0 0 0 0 0 0 0 0,7.79142,7.798,
64,477,read-random-s25,read,random,25,208 825 458 290 98 195 718 771,8.0,8.0016,
64,477,write-random-s25,write,random,25,208 825 458 290 98 195 718 771,8.0,8.0,
64,477,mix-random-s25,mix,random,25,208 825 458 290 98 195 718 771,7.79032,7.7936,
64,477,mix-zero-s25,mix,zero,25,0 0 0 0 0 0 0 0,7.79136,7.7958,
64,477,read-random-s26,read,random,26,162 906 829 820 114 292 232 241,8.0,8.0032,
64,477,write-random-s26,write,random,26,162 906 829 820 114 292 232 241,8.0,8.0,
64,477,mix-random-s26,mix,random,26,162 906 829 820 114 292 232 241,7.7934,7.7964,
64,477,mix-zero-s26,mix,zero,26,0 0 0 0 0 0 0 0,7.79106,7.7974,
64,477,read-random-s27,read,random,27,208 91 668 490 579 729 153 879,8.0,8.0032,
64,477,write-random-s27,write,random,27,208 91 668 490 579 729 153 879,8.0,8.0016,
64,477,mix-random-s27,mix,random,27,208 91 668 490 579 729 153 879,7.78889,7.7962,
64,477,mix-zero-s27,mix,zero,27,0 0 0 0 0 0 0 0,7.78813,7.7954,
64,477,read-random-s28,read,random,28,200 234 314 538 710 118 138 404,8.0,8.0,
64,477,write-random-s28,write,random,28,200 234 314 538 710 118 138 404,8.0,8.0,
64,477,mix-random-s28,mix,random,28,200 234 314 538 710 118 138 404,7.78765,7.7932,
64,477,mix-zero-s28,mix,zero,28,0 0 0 0 0 0 0 0,7.79245,7.8012,
64,477,read-random-s29,read,random,29,186 827 155 196 247 907 251 522,8.0,8.0032,
64,477,write-random-s29,write,random,29,186 827 155 196 247 907 251 522,8.0,8.0,
64,477,mix-random-s29,mix,random,29,186 827 155 196 247 907 251 522,7.79009,7.7986,
64,477,mix-zero-s29,mix,zero,29,0 0 0 0 0 0 0 0,7.79172,7.7948,
64,477,read-random-s30,read,random,30,200 904 620 722 231 620 733 504,8.0,8.0024,
64,477,write-random-s30,write,random,30,200 904 620 722 231 620 733 504,8.00001,8.0,
64,477,mix-random-s30,mix,random,30,200 904 620 722 231 620 733 504,7.79077,7.7972,
64,477,mix-zero-s30,mix,zero,30,0 0 0 0 0 0 0 0,7.795,7.7984,
64,477,read-random-s31,read,random,31,186 89 973 12 726 401 684 614,8.0,8.0024,
64,477,write-random-s31,write,random,31,186 89 973 12 726 401 684 614,8.0,8.0,
64,477,mix-random-s31,mix,random,31,186 89 973 12 726 401 684 614,7.78822,7.7942,
64,477,mix-zero-s31,mix,zero,31,0 0 0 0 0 0 0 0,7.79098,7.7954,
64,477,read-random-s32,read,random,32,808 727 280 10 772 685 556 361,8.0,8.0016,
64,477,write-random-s32,write,random,32,808 727 280 10 772 685 556 361,8.0,8.0,
64,477,mix-random-s32,mix,random,32,808 727 280 10 772 685 556 361,7.79054,7.7958,
64,477,mix-zero-s32,mix,zero,32,0 0 0 0 0 0 0 0,7.79264,7.797,
64,477,read-random-s33,read,random,33,858 262 185 724 309 336 605 759,8.0,8.0032,
64,477,write-random-s33,write,random,33,858 262 185 724 309 336 605 759,8.0,8.0,
64,477,mix-random-s33,mix,random,33,858 262 185 724 309 336 605 759,7.78973,7.7958,
64,477,mix-zero-s33,mix,zero,33,0 0 0 0 0 0 0 0,7.79003,7.793,
64,477,read-random-s34,read,random,34,808 437 590 194 293 183 123 261,8.0,8.0024,
64,477,write-random-s34,write,random,34,808 437 590 194 293 183 123 261,8.0,8.0016,
64,477,mix-random-s34,mix,random,34,808 437 590 194 293 183 123 261,7.79073,7.7954,
64,477,mix-zero-s34,mix,zero,34,0 0 0 0 0 0 0 0,7.79207,7.7994,
64,477,read-random-s35,read,random,35,858 612 1007 540 788 842 10 667,8.0,8.0032,
64,477,write-random-s35,write,random,35,858 612 1007 540 788 842 10 667,8.0,8.0024,
64,477,mix-random-s35,mix,random,35,858 612 1007 540 788 842 10 667,7.78889,7.7998,
64,477,mix-zero-s35,mix,zero,35,0 0 0 0 0 0 0 0,7.79097,7.7962,
64,477,read-random-s36,read,random,36,834 725 73 492 913 485 25 96,8.0,8.0032,
64,477,write-random-s36,write,random,36,834 725 73 492 913 485 25 96,8.0,8.0,
64,477,mix-random-s36,mix,random,36,834 725 73 492 913 485 25 96,7.78877,7.7956,
64,477,mix-zero-s36,mix,zero,36,0 0 0 0 0 0 0 0,7.79018,7.7954,
64,477,read-random-s37,read,random,37,816 260 488 818 416 536 104 1022,8.0,8.0032,
64,477,write-random-s37,write,random,37,816 260 488 818 416 536 104 1022,8.00023,8.0024,
64,477,mix-random-s37,mix,random,37,816 260 488 818 416 536 104 1022,7.78966,7.7936,
64,477,mix-zero-s37,mix,zero,37,0 0 0 0 0 0 0 0,7.78942,7.794,
64,477,read-random-s38,read,random,38,834 439 799 292 432 1023 590 12,8.0,8.0016,
64,477,write-random-s38,write,random,38,834 439 799 292 432 1023 590 12,8.0,8.0,
64,477,mix-random-s38,mix,random,38,834 439 799 292 432 1023 590 12,7.79671,7.804,
64,477,mix-zero-s38,mix,zero,38,0 0 0 0 0 0 0 0,7.79297,7.7994,
64,477,read-random-s39,read,random,39,816 614 702 1018 897 2 575 914,8.0,8.0032,
64,477,write-random-s39,write,random,39,816 614 702 1018 897 2 575 914,8.0,8.0,
64,477,mix-random-s39,mix,random,39,816 614 702 1018 897 2 575 914,7.7901,7.797,
64,477,mix-zero-s39,mix,zero,39,0 0 0 0 0 0 0 0,7.78946,7.7906,
64,477,read-random-s40,read,random,40,578 617 976 458 53 836 430 994,8.0,8.0024,
64,477,write-random-s40,write,random,40,578 617 976 458 53 836 430 994,8.0,8.0,
64,477,mix-random-s40,mix,random,40,578 617 976 458 53 836 430 994,7.79315,7.7952,
64,477,mix-zero-s40,mix,zero,40,0 0 0 0 0 0 0 0,7.78963,7.7944,
64,477,read-random-s41,read,random,41,560 440 625 788 516 185 479 124,8.0,8.0024,
64,477,write-random-s41,write,random,41,560 440 625 788 516 185 479 124,8.0,8.0,
64,477,mix-random-s41,mix,random,41,560 440 625 788 516 185 479 124,7.78977,7.7926,
64,477,mix-zero-s41,mix,zero,41,0 0 0 0 0 0 0 0,7.79194,7.791,
64,477,read-random-s42,read,random,42,578 267 134 258 532 350 1017 910,8.0,8.0032,
64,477,write-random-s42,write,random,42,578 267 134 258 532 350 1017 910,8.0,8.0,
64,477,mix-random-s42,mix,random,42,578 267 134 258 532 350 1017 910,7.79447,7.7964,
64,477,mix-zero-s42,mix,zero,42,0 0 0 0 0 0 0 0,7.7936,7.7978,
64,477,read-random-s43,read,random,43,560 730 295 988 37 675 904 16,8.0,8.0032,
64,477,write-random-s43,write,random,43,560 730 295 988 37 675 904 16,8.0,8.0,
64,477,mix-random-s43,mix,random,43,560 730 295 988 37 675 904 16,7.79017,7.7974,
64,477,mix-zero-s43,mix,zero,43,0 0 0 0 0 0 0 0,7.79505,7.7944,
64,477,read-random-s44,read,random,44,552 619 641 44 160 12 923 747,8.0,8.0032,
64,477,write-random-s44,write,random,44,552 619 641 44 160 12 923 747,8.0,8.0,
64,477,mix-random-s44,mix,random,44,552 619 641 44 160 12 923 747,7.79302,7.799,
64,477,mix-zero-s44,mix,zero,44,0 0 0 0 0 0 0 0,7.78776,7.7916,
64,477,read-random-s45,read,random,45,602 442 800 754 657 1009 1002 373,8.0,8.0016,
64,477,write-random-s45,write,random,45,602 442 800 754 657 1009 1002 373,8.0,8.0,
64,477,mix-random-s45,mix,random,45,602 442 800 754 657 1009 1002 373,7.79502,7.798,
64,477,mix-zero-s45,mix,zero,45,0 0 0 0 0 0 0 0,7.79135,7.794,
64,477,read-random-s46,read,random,46,552 265 471 228 641 534 460 647,8.0,8.0024,
64,477,write-random-s46,write,random,46,552 265 471 228 641 534 460 647,8.00017,8.004,
64,477,mix-random-s46,mix,random,46,552 265 471 228 641 534 460 647,7.78924,7.7958,
64,477,mix-zero-s46,mix,zero,46,0 0 0 0 0 0 0 0,7.78838,7.795,
64,477,read-random-s47,read,random,47,602 728 118 570 176 491 445 281,8.0,8.0016,
64,477,write-random-s47,write,random,47,602 728 118 570 176 491 445 281,8.0,8.004,
64,477,mix-random-s47,mix,random,47,602 728 118 570 176 491 445 281,7.79192,7.801,
64,477,mix-zero-s47,mix,zero,47,0 0 0 0 0 0 0 0,7.79077,7.7934,
64,477,read-random-s48,read,random,48,330 784 372 712 985 630 721 642,8.0,8.0032,
64,477,write-random-s48,write,random,48,330 784 372 712 985 630 721 642,8.0,8.0,
64,477,mix-random-s48,mix,random,48,330 784 372 712 985 630 721 642,7.79418,7.7964,
64,477,mix-zero-s48,mix,zero,48,0 0 0 0 0 0 0 0,7.79854,7.7982,
64,512,read-zero-s1,read,zero,1,0 0 0 0 0 0 0 0,8.24997,8.2496,
64,512,read-split1-s1,read,split1,1,0 1 0 1 0 1 0 1,8.24997,8.2536,
64,512,read-split2-s1,read,split2,1,0 2 0 2 0 2 0 2,8.27421,8.2792,
64,512,read-host-s1,read,host,1,0 1 2 3 4 5 6 7,8.24998,8.2552,
64,512,write-zero-s1,write,zero,1,0 0 0 0 0 0 0 0,8.31247,8.312,
64,512,write-split1-s1,write,split1,1,0 1 0 1 0 1 0 1,8.31247,8.3168,
64,512,write-split2-s1,write,split2,1,0 2 0 2 0 2 0 2,8.36525,8.3704,
64,512,write-host-s1,write,host,1,0 1 2 3 4 5 6 7,8.34185,8.3488,
64,512,mix-zero-s1,mix,zero,1,0 0 0 0 0 0 0 0,8.32944,8.3348,
64,512,read-random-s17,read,random,17,442 903 770 226 851 298 332 392,8.26563,8.2704,
64,512,write-random-s17,write,random,17,442 903 770 226 851 298 332 392,8.36459,8.368,
64,512,mix-random-s17,mix,random,17,442 903 770 226 851 298 332 392,8.32879,8.3352,
64,512,mix-zero-s17,mix,zero,17,0 0 0 0 0 0 0 0,8.32769,8.3316,
64,512,read-random-s18,read,random,18,456 820 501 756 835 205 874 634,8.2738,8.277,
64,512,write-random-s18,write,random,18,456 820 501 756 835 205 874 634,8.31247,8.3174,
64,512,mix-random-s18,mix,random,18,456 820 501 756 835 205 874 634,8.3248,8.33,
64,512,mix-zero-s18,mix,zero,18,0 0 0 0 0 0 0 0,8.33196,8.3364,
64,512,read-random-s19,read,random,19,442 229 84 42 370 816 795 484,8.26105,8.2648,
64,512,write-random-s19,write,random,19,442 229 84 42 370 816 795 484,8.3636,8.3656,
64,512,mix-random-s19,mix,random,19,442 229 84 42 370 816 795 484,8.32698,8.3338,
64,512,mix-zero-s19,mix,zero,19,0 0 0 0 0 0 0 0,8.32808,8.3302,
64,512,read-random-s20,read,random,20,418 84 1010 986 503 415 776 799,8.24997,8.255,
64,512,write-random-s20,write,random,20,418 84 1010 986 503 415 776 799,8.35714,8.3584,
64,512,mix-random-s20,mix,random,20,418 84 1010 986 503 415 776 799,8.32824,8.3338,
64,512,mix-zero-s20,mix,zero,20,0 0 0 0 0 0 0 0,8.32665,8.3332,
64,512,read-random-s21,read,random,21,464 901 595 260 966 610 889 129,8.2778,8.2824,
64,512,write-random-s21,write,random,21,464 901 595 260 966 610 889 129,8.32137,8.328,
64,512,mix-random-s21,mix,random,21,464 901 595 260 966 610 889 129,8.32976,8.3356,
64,512,mix-zero-s21,mix,zero,21,0 0 0 0 0 0 0 0,8.3273,8.3338,
64,512,read-random-s22,read,random,22,418 822 164 786 982 901 351 883,8.27294,8.2776,
64,512,write-random-s22,write,random,22,418 822 164 786 982 901 351 883,8.32386,8.3272,
64,512,mix-random-s22,mix,random,22,418 822 164 786 982 901 351 883,8.32637,8.336,
64,512,mix-zero-s22,mix,zero,22,0 0 0 0 0 0 0 0,8.32966,8.3334,
64,512,read-random-s23,read,random,23,464 231 261 460 487 120 302 237,8.27621,8.2808,
64,512,write-random-s23,write,random,23,464 231 261 460 487 120 302 237,8.34266,8.3456,
64,512,mix-random-s23,mix,random,23,464 231 261 460 487 120 302 237,8.32379,8.3306,
64,512,mix-zero-s23,mix,zero,23,0 0 0 0 0 0 0 0,8.32899,8.3328,
64,512,read-random-s24,read,random,24,162 232 107 1020 595 830 703 157,8.2811,8.284,
64,512,write-random-s24,write,random,24,162 232 107 1020 595 830 703 157,8.3341,8.3384,
64,512,mix-random-s24,mix,random,24,162 232 107 1020 595 830 703 157,8.32731,8.3336,
64,512,mix-zero-s24,mix,zero,24,0 0 0 0 0 0 0 0,8.32761,8.331,
64,512,read-random-s25,read,random,25,208 825 458 290 98 195 718 771,8.26496,8.2688,
64,512,write-random-s25,write,random,25,208 825 458 290 98 195 718 771,8.31248,8.3152,
64,512,mix-random-s25,mix,random,25,208 825 458 290 98 195 718 771,8.32808,8.3352,
64,512,mix-zero-s25,mix,zero,25,0 0 0 0 0 0 0 0,8.32742,8.3368,
64,512,read-random-s26,read,random,26,162 906 829 820 114 292 232 241,8.30244,8.3072,
64,512,write-random-s26,write,random,26,162 906 829 820 114 292 232 241,8.36882,8.3736,
64,512,mix-random-s26,mix,random,26,162 906 829 820 114 292 232 241,8.32696,8.3324,
64,512,mix-zero-s26,mix,zero,26,0 0 0 0 0 0 0 0,8.32912,8.3328,
64,512,read-random-s27,read,random,27,208 91 668 490 579 729 153 879,8.27919,8.284,
64,512,write-random-s27,write,random,27,208 91 668 490 579 729 153 879,8.36555,8.3688,
64,512,mix-random-s27,mix,random,27,208 91 668 490 579 729 153 879,8.33071,8.3368,
64,512,mix-zero-s27,mix,zero,27,0 0 0 0 0 0 0 0,8.32895,8.3386,
64,512,read-random-s28,read,random,28,200 234 314 538 710 118 138 404,8.24998,8.2504,
64,512,write-random-s28,write,random,28,200 234 314 538 710 118 138 404,8.31247,8.3132,
64,512,mix-random-s28,mix,random,28,200 234 314 538 710 118 138 404,8.32743,8.333,
64,512,mix-zero-s28,mix,zero,28,0 0 0 0 0 0 0 0,8.32826,8.3328,
64,512,read-random-s29,read,random,29,186 827 155 196 247 907 251 522,8.27766,8.2808,
64,512,write-random-s29,write,random,29,186 827 155 196 247 907 251 522,8.39342,8.3976,
64,512,mix-random-s29,mix,random,29,186 827 155 196 247 907 251 522,8.33052,8.3394,
64,512,mix-zero-s29,mix,zero,29,0 0 0 0 0 0 0 0,8.32624,8.3282,
64,512,read-random-s30,read,random,30,200 904 620 722 231 620 733 504,8.30422,8.3074,
64,512,write-random-s30,write,random,30,200 904 620 722 231 620 733 504,8.37508,8.3752,
64,512,mix-random-s30,mix,random,30,200 904 620 722 231 620 733 504,8.32579,8.3326,
64,512,mix-zero-s30,mix,zero,30,0 0 0 0 0 0 0 0,8.33108,8.3324,
64,512,read-random-s31,read,random,31,186 89 973 12 726 401 684 614,8.27155,8.276,
64,512,write-random-s31,write,random,31,186 89 973 12 726 401 684 614,8.38549,8.3896,
64,512,mix-random-s31,mix,random,31,186 89 973 12 726 401 684 614,8.3287,8.3356,
64,512,mix-zero-s31,mix,zero,31,0 0 0 0 0 0 0 0,8.33206,8.3302,
64,512,read-random-s32,read,random,32,808 727 280 10 772 685 556 361,8.31245,8.3144,
64,512,write-random-s32,write,random,32,808 727 280 10 772 685 556 361,8.33959,8.3448,
64,512,mix-random-s32,mix,random,32,808 727 280 10 772 685 556 361,8.32911,8.3358,
64,512,mix-zero-s32,mix,zero,32,0 0 0 0 0 0 0 0,8.33409,8.3338,
64,512,read-random-s33,read,random,33,858 262 185 724 309 336 605 759,8.26786,8.2712,
64,512,write-random-s33,write,random,33,858 262 185 724 309 336 605 759,8.3646,8.369,
64,512,mix-random-s33,mix,random,33,858 262 185 724 309 336 605 759,8.32684,8.3364,
64,512,mix-zero-s33,mix,zero,33,0 0 0 0 0 0 0 0,8.32539,8.329,
64,512,read-random-s34,read,random,34,808 437 590 194 293 183 123 261,8.2823,8.2848,
64,512,write-random-s34,write,random,34,808 437 590 194 293 183 123 261,8.36525,8.3688,
64,512,mix-random-s34,mix,random,34,808 437 590 194 293 183 123 261,8.32748,8.3366,
64,512,mix-zero-s34,mix,zero,34,0 0 0 0 0 0 0 0,8.32715,8.3378,
64,512,read-random-s35,read,random,35,858 612 1007 540 788 842 10 667,8.24998,8.2552,
64,512,write-random-s35,write,random,35,858 612 1007 540 788 842 10 667,8.33594,8.3408,
64,512,mix-random-s35,mix,random,35,858 612 1007 540 788 842 10 667,8.32679,8.338,
64,512,mix-zero-s35,mix,zero,35,0 0 0 0 0 0 0 0,8.33033,8.334,
64,512,read-random-s36,read,random,36,834 725 73 492 913 485 25 96,8.24998,8.2544,
64,512,write-random-s36,write,random,36,834 725 73 492 913 485 25 96,8.33335,8.3344,
64,512,mix-random-s36,mix,random,36,834 725 73 492 913 485 25 96,8.32452,8.3304,
64,512,mix-zero-s36,mix,zero,36,0 0 0 0 0 0 0 0,8.32808,8.3346,
64,512,read-random-s37,read,random,37,816 260 488 818 416 536 104 1022,8.24998,8.2544,
64,512,write-random-s37,write,random,37,816 260 488 818 416 536 104 1022,8.33335,8.3344,
64,512,mix-random-s37,mix,random,37,816 260 488 818 416 536 104 1022,8.32568,8.3336,
64,512,mix-zero-s37,mix,zero,37,0 0 0 0 0 0 0 0,8.32348,8.335,
64,512,read-random-s38,read,random,38,834 439 799 292 432 1023 590 12,8.26696,8.2704,
64,512,write-random-s38,write,random,38,834 439 799 292 432 1023 590 12,8.31247,8.3168,
64,512,mix-random-s38,mix,random,38,834 439 799 292 432 1023 590 12,8.32691,8.334,
64,512,mix-zero-s38,mix,zero,38,0 0 0 0 0 0 0 0,8.32816,8.3338,
64,512,read-random-s39,read,random,39,816 614 702 1018 897 2 575 914,8.30194,8.3064,
64,512,write-random-s39,write,random,39,816 614 702 1018 897 2 575 914,8.31247,8.3176,
64,512,mix-random-s39,mix,random,39,816 614 702 1018 897 2 575 914,8.32769,8.3322,
64,512,mix-zero-s39,mix,zero,39,0 0 0 0 0 0 0 0,8.32766,8.331,
64,512,read-random-s40,read,random,40,578 617 976 458 53 836 430 994,8.26046,8.2658,
64,512,write-random-s40,write,random,40,578 617 976 458 53 836 430 994,8.31247,8.3176,
64,512,mix-random-s40,mix,random,40,578 617 976 458 53 836 430 994,8.32549,8.3324,
64,512,mix-zero-s40,mix,zero,40,0 0 0 0 0 0 0 0,8.32706,8.3322,
64,512,read-random-s41,read,random,41,560 440 625 788 516 185 479 124,8.24998,8.2552,
64,512,write-random-s41,write,random,41,560 440 625 788 516 185 479 124,8.31247,8.316,
64,512,mix-random-s41,mix,random,41,560 440 625 788 516 185 479 124,8.32488,8.3378,
64,512,mix-zero-s41,mix,zero,41,0 0 0 0 0 0 0 0,8.32952,8.335,
64,512,read-random-s42,read,random,42,578 267 134 258 532 350 1017 910,8.30809,8.3136,
64,512,write-random-s42,write,random,42,578 267 134 258 532 350 1017 910,8.31248,8.3152,
64,512,mix-random-s42,mix,random,42,578 267 134 258 532 350 1017 910,8.32575,8.3412,
64,512,mix-zero-s42,mix,zero,42,0 0 0 0 0 0 0 0,8.33446,8.3396,
64,512,read-random-s43,read,random,43,560 730 295 988 37 675 904 16,8.24998,8.2552,
64,512,write-random-s43,write,random,43,560 730 295 988 37 675 904 16,8.32012,8.3328,
64,512,mix-random-s43,mix,random,43,560 730 295 988 37 675 904 16,8.32823,8.333,
64,512,mix-zero-s43,mix,zero,43,0 0 0 0 0 0 0 0,8.32856,8.3276,
64,512,read-random-s44,read,random,44,552 619 641 44 160 12 923 747,8.24997,8.2544,
64,512,write-random-s44,write,random,44,552 619 641 44 160 12 923 747,8.39397,8.3976,
64,512,mix-random-s44,mix,random,44,552 619 641 44 160 12 923 747,8.32807,8.3288,
64,512,mix-zero-s44,mix,zero,44,0 0 0 0 0 0 0 0,8.33005,8.3314,
64,512,read-random-s45,read,random,45,602 442 800 754 657 1009 1002 373,8.24998,8.2544,
64,512,write-random-s45,write,random,45,602 442 800 754 657 1009 1002 373,8.34089,8.344,
64,512,mix-random-s45,mix,random,45,602 442 800 754 657 1009 1002 373,8.33152,8.3366,
64,512,mix-zero-s45,mix,zero,45,0 0 0 0 0 0 0 0,8.32337,8.3276,
64,512,read-random-s46,read,random,46,552 265 471 228 641 534 460 647,8.28043,8.2834,
64,512,write-random-s46,write,random,46,552 265 471 228 641 534 460 647,8.33461,8.3376,
64,512,mix-random-s46,mix,random,46,552 265 471 228 641 534 460 647,8.32568,8.3316,
64,512,mix-zero-s46,mix,zero,46,0 0 0 0 0 0 0 0,8.32715,8.3326,
64,512,read-random-s47,read,random,47,602 728 118 570 176 491 445 281,8.24998,8.2552,
64,512,write-random-s47,write,random,47,602 728 118 570 176 491 445 281,8.33543,8.3392,
64,512,mix-random-s47,mix,random,47,602 728 118 570 176 491 445 281,8.3272,8.3372,
64,512,mix-zero-s47,mix,zero,47,0 0 0 0 0 0 0 0,8.32771,8.3306,
64,512,read-random-s48,read,random,48,330 784 372 712 985 630 721 642,8.30249,8.3072,
64,512,write-random-s48,write,random,48,330 784 372 712 985 630 721 642,8.31248,8.3168,
64,512,mix-random-s48,mix,random,48,330 784 372 712 985 630 721 642,8.32826,8.3306,
64,512,mix-zero-s48,mix,zero,48,0 0 0 0 0 0 0 0,8.32783,8.3306,
