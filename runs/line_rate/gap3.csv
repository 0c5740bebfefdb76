entries,round_trip,case,op,start,seed,first_lines,interval,window_interval,problem
64,465,write-zero-s1,write,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
64,466,write-zero-s1,write,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
64,467,write-zero-s1,write,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
64,465,write-split1-s1,write,split1,1,0 1 0 1 0 1 0 1,8.0,8.0,
64,466,write-split1-s1,write,split1,1,0 1 0 1 0 1 0 1,8.0,8.0,
64,467,write-split1-s1,write,split1,1,0 1 0 1 0 1 0 1,8.0,8.0,
64,465,write-split2-s1,write,split2,1,0 2 0 2 0 2 0 2,8.0,8.0,
64,466,write-split2-s1,write,split2,1,0 2 0 2 0 2 0 2,8.0,8.0,
64,467,write-split2-s1,write,split2,1,0 2 0 2 0 2 0 2,8.0,8.0,
64,465,write-host-s1,write,host,1,0 1 2 3 4 5 6 7,8.0,8.0,
64,466,write-host-s1,write,host,1,0 1 2 3 4 5 6 7,8.0,8.0,
64,467,write-host-s1,write,host,1,0 1 2 3 4 5 6 7,8.0,8.0,
64,465,write-random-s1,write,random,1,984 576 878 544 910 497 433 611,8.0,8.0,
64,466,write-random-s1,write,random,1,984 576 878 544 910 497 433 611,8.0,8.0,
64,467,write-random-s1,write,random,1,984 576 878 544 910 497 433 611,8.0,8.0,
64,465,write-random-s2,write,random,2,938 755 409 54 926 22 919 401,8.0,8.0,
64,466,write-random-s2,write,random,2,938 755 409 54 926 22 919 401,8.0,8.0,
64,467,write-random-s2,write,random,2,938 755 409 54 926 22 919 401,8.0,8.0,
64,465,write-random-s3,write,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
64,466,write-random-s3,write,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
64,467,write-random-s3,write,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
64,465,write-random-s4,write,random,4,960 403 926 280 298 324 1013 244,8.0,8.0,
64,466,write-random-s4,write,random,4,960 403 926 280 298 324 1013 244,8.0,8.0,
64,467,write-random-s4,write,random,4,960 403 926 280 298 324 1013 244,8.0,8.0,
64,465,write-random-s5,write,random,5,946 578 575 966 795 697 900 874,8.0,8.0,
64,466,write-random-s5,write,random,5,946 578 575 966 795 697 900 874,8.0,8.0,
64,467,write-random-s5,write,random,5,946 578 575 966 795 697 900 874,8.0,8.0,
64,465,write-random-s6,write,random,6,960 753 200 464 779 862 418 152,8.0,8.0,
64,466,write-random-s6,write,random,6,960 753 200 464 779 862 418 152,8.0,8.0,
64,467,write-random-s6,write,random,6,960 753 200 464 779 862 418 152,8.0,8.0,
64,465,write-random-s7,write,random,7,946 288 361 782 314 163 467 774,8.0,8.0,
64,466,write-random-s7,write,random,7,946 288 361 782 314 163 467 774,8.0,8.0,
64,467,write-random-s7,write,random,7,946 288 361 782 314 163 467 774,8.0,8.0,
64,465,write-random-s8,write,random,8,704 303 7 318 654 997 578 886,8.0,8.0,
64,466,write-random-s8,write,random,8,704 303 7 318 654 997 578 886,8.0,8.0,
64,467,write-random-s8,write,random,8,704 303 7 318 654 997 578 886,8.0,8.0,
64,465,write-random-s9,write,random,9,690 766 422 992 191 24 563 232,8.0,8.0,
64,466,write-random-s9,write,random,9,690 766 422 992 191 24 563 232,8.0,8.0,
64,467,write-random-s9,write,random,9,690 766 422 992 191 24 563 232,8.0,8.0,
64,465,write-random-s10,write,random,10,704 589 849 502 175 511 21 794,8.0,8.0,
64,466,write-random-s10,write,random,10,704 589 849 502 175 511 21 794,8.0,8.0,
64,467,write-random-s10,write,random,10,704 589 849 502 175 511 21 794,8.0,8.0,
64,465,write-random-s11,write,random,11,690 412 752 808 670 514 100 132,8.0,8.0,
64,466,write-random-s11,write,random,11,690 412 752 808 670 514 100 132,8.0,8.0,
64,467,write-random-s11,write,random,11,690 412 752 808 670 514 100 132,8.0,8.0,
64,465,write-random-s12,write,random,12,682 301 342 216 539 173 119 639,8.0,8.0,
64,466,write-random-s12,write,random,12,682 301 342 216 539 173 119 639,8.0,8.0,
64,467,write-random-s12,write,random,12,682 301 342 216 539 173 119 639,8.0,8.0,
64,465,write-random-s13,write,random,13,728 764 247 518 42 848 6 481,8.0,8.0,
64,466,write-random-s13,write,random,13,728 764 247 518 42 848 6 481,8.0,8.0,
64,467,write-random-s13,write,random,13,728 764 247 518 42 848 6 481,8.0,8.0,
64,465,write-random-s14,write,random,14,682 591 512 16 58 695 544 531,8.0,8.0,
64,466,write-random-s14,write,random,14,682 591 512 16 58 695 544 531,8.0,8.0,
64,467,write-random-s14,write,random,14,682 591 512 16 58 695 544 531,8.0,8.0,
64,465,write-random-s15,write,random,15,728 414 929 718 523 330 593 397,8.0,8.0,
64,466,write-random-s15,write,random,15,728 414 929 718 523 330 593 397,8.0,8.0,
64,467,write-random-s15,write,random,15,728 414 929 718 523 330 593 397,8.0,8.0,
64,465,write-random-s16,write,random,16,456 86 675 572 354 727 317 534,8.0,8.0,
64,466,write-random-s16,write,random,16,456 86 675 572 354 727 317 534,8.0,8.0,
64,467,write-random-s16,write,random,16,456 86 675 572 354 727 317 534,8.0,8.0,
64,465,write-random-s17,write,random,17,442 903 770 226 851 298 332 392,8.0,8.0,
64,466,write-random-s17,write,random,17,442 903 770 226 851 298 332 392,8.0,8.0,
64,467,write-random-s17,write,random,17,442 903 770 226 851 298 332 392,8.00003,8.004,
64,465,write-random-s18,write,random,18,456 820 501 756 835 205 874 634,8.0,8.0,
64,466,write-random-s18,write,random,18,456 820 501 756 835 205 874 634,8.0,8.0,
64,467,write-random-s18,write,random,18,456 820 501 756 835 205 874 634,8.0,8.0,
64,465,write-random-s19,write,random,19,442 229 84 42 370 816 795 484,8.0,8.0,
64,466,write-random-s19,write,random,19,442 229 84 42 370 816 795 484,8.0,8.0,
64,467,write-random-s19,write,random,19,442 229 84 42 370 816 795 484,8.0,8.0,
64,465,write-random-s20,write,random,20,418 84 1010 986 503 415 776 799,8.0,8.0,
64,466,write-random-s20,write,random,20,418 84 1010 986 503 415 776 799,8.0,8.0,
64,467,write-random-s20,write,random,20,418 84 1010 986 503 415 776 799,8.0,8.0,
64,465,write-random-s21,write,random,21,464 901 595 260 966 610 889 129,8.0,8.0,
64,466,write-random-s21,write,random,21,464 901 595 260 966 610 889 129,8.0,8.0,
64,467,write-random-s21,write,random,21,464 901 595 260 966 610 889 129,8.0,8.0,
64,465,write-random-s22,write,random,22,418 822 164 786 982 901 351 883,8.0,8.0,
64,466,write-random-s22,write,random,22,418 822 164 786 982 901 351 883,8.0,8.0,
64,467,write-random-s22,write,random,22,418 822 164 786 982 901 351 883,8.0,8.0,
64,465,write-random-s23,write,random,23,464 231 261 460 487 120 302 237,8.0,8.0,
64,466,write-random-s23,write,random,23,464 231 261 460 487 120 302 237,8.0,8.0,
64,467,write-random-s23,write,random,23,464 231 261 460 487 120 302 237,8.0,8.0,
64,465,write-random-s24,write,random,24,162 232 107 1020 595 830 703 157,8.0,8.0,
64,466,write-random-s24,write,random,24,162 232 107 1020 595 830 703 157,8.0,8.0,
64,467,write-random-s24,write,random,24,162 232 107 1020 595 830 703 157,8.00001,8.0008,
64,465,write-random-s25,write,random,25,208 825 458 290 98 195 718 771,8.0,8.0,
64,466,write-random-s25,write,random,25,208 825 458 290 98 195 718 771,8.0,8.0,
64,467,write-random-s25,write,random,25,208 825 458 290 98 195 718 771,8.0,8.0,
64,465,write-random-s26,write,random,26,162 906 829 820 114 292 232 241,8.0,8.0,
64,466,write-random-s26,write,random,26,162 906 829 820 114 292 232 241,8.0,8.0,
64,467,write-random-s26,write,random,26,162 906 829 820 114 292 232 241,8.0,8.0,
64,465,write-random-s27,write,random,27,208 91 668 490 579 729 153 879,8.0,8.0,
64,466,write-random-s27,write,random,27,208 91 668 490 579 729 153 879,8.0,8.0,
64,467,write-random-s27,write,random,27,208 91 668 490 579 729 153 879,8.0,8.0,
64,465,write-random-s28,write,random,28,200 234 314 538 710 118 138 404,8.0,8.0,
64,466,write-random-s28,write,random,28,200 234 314 538 710 118 138 404,8.0,8.0,
64,467,write-random-s28,write,random,28,200 234 314 538 710 118 138 404,8.0,8.0,
64,465,write-random-s29,write,random,29,186 827 155 196 247 907 251 522,8.0,8.0,
64,466,write-random-s29,write,random,29,186 827 155 196 247 907 251 522,8.0,8.0,
64,467,write-random-s29,write,random,29,186 827 155 196 247 907 251 522,8.0,8.0,
64,465,write-random-s30,write,random,30,200 904 620 722 231 620 733 504,8.0,8.0,
64,466,write-random-s30,write,random,30,200 904 620 722 231 620 733 504,8.0,8.0,
64,467,write-random-s30,write,random,30,200 904 620 722 231 620 733 504,8.0,8.0,
64,465,write-random-s31,write,random,31,186 89 973 12 726 401 684 614,8.0,8.0,
64,466,write-random-s31,write,random,31,186 89 973 12 726 401 684 614,8.0,8.0,
64,467,write-random-s31,write,random,31,186 89 973 12 726 401 684 614,8.0,8.0,
64,465,write-random-s32,write,random,32,808 727 280 10 772 685 556 361,8.0,8.0,
64,466,write-random-s32,write,random,32,808 727 280 10 772 685 556 361,8.0,8.0,
64,467,write-random-s32,write,random,32,808 727 280 10 772 685 556 361,8.0,8.0,
64,465,write-random-s33,write,random,33,858 262 185 724 309 336 605 759,8.0,8.0,
64,466,write-random-s33,write,random,33,858 262 185 724 309 336 605 759,8.0,8.0,
64,467,write-random-s33,write,random,33,858 262 185 724 309 336 605 759,8.0,8.0,
64,465,write-random-s34,write,random,34,808 437 590 194 293 183 123 261,8.0,8.0,
64,466,write-random-s34,write,random,34,808 437 590 194 293 183 123 261,8.0,8.0,
64,467,write-random-s34,write,random,34,808 437 590 194 293 183 123 261,8.0,8.0,
64,465,write-random-s35,write,random,35,858 612 1007 540 788 842 10 667,8.0,8.0,
64,466,write-random-s35,write,random,35,858 612 1007 540 788 842 10 667,8.0,8.0,
64,467,write-random-s35,write,random,35,858 612 1007 540 788 842 10 667,8.0,8.0,
64,465,write-random-s36,write,random,36,834 725 73 492 913 485 25 96,8.0,8.0,
64,466,write-random-s36,write,random,36,834 725 73 492 913 485 25 96,8.0,8.0,
64,467,write-random-s36,write,random,36,834 725 73 492 913 485 25 96,8.0,8.0,
64,465,write-random-s37,write,random,37,816 260 488 818 416 536 104 1022,8.0,8.0,
64,466,write-random-s37,write,random,37,816 260 488 818 416 536 104 1022,8.0,8.0,
64,467,write-random-s37,write,random,37,816 260 488 818 416 536 104 1022,8.0,8.0,
64,465,write-random-s38,write,random,38,834 439 799 292 432 1023 590 12,8.0,8.0,
64,466,write-random-s38,write,random,38,834 439 799 292 432 1023 590 12,8.0,8.0,
64,467,write-random-s38,write,random,38,834 439 799 292 432 1023 590 12,8.0,8.0,
64,465,write-random-s39,write,random,39,816 614 702 1018 897 2 575 914,8.0,8.0,
64,466,write-random-s39,write,random,39,816 614 702 1018 897 2 575 914,8.0,8.0,
64,467,write-random-s39,write,random,39,816 614 702 1018 897 2 575 914,8.0,8.0,
64,465,write-random-s40,write,random,40,578 617 976 458 53 836 430 994,8.0,8.0,
64,466,write-random-s40,write,random,40,578 617 976 458 53 836 430 994,8.0,8.0,
64,467,write-random-s40,write,random,40,578 617 976 458 53 836 430 994,8.0,8.0,
64,465,write-random-s41,write,random,41,560 440 625 788 516 185 479 124,8.0,8.0,
64,466,write-random-s41,write,random,41,560 440 625 788 516 185 479 124,8.0,8.0,
64,467,write-random-s41,write,random,41,560 440 625 788 516 185 479 124,8.0,8.0,
64,465,write-random-s42,write,random,42,578 267 134 258 532 350 1017 910,8.0,8.0,
64,466,write-random-s42,write,random,42,578 267 134 258 532 350 1017 910,8.0,8.0,
64,467,write-random-s42,write,random,42,578 267 134 258 532 350 1017 910,8.0,8.0,
64,465,write-random-s43,write,random,43,560 730 295 988 37 675 904 16,8.0,8.0,
64,466,write-random-s43,write,random,43,560 730 295 988 37 675 904 16,8.0,8.0,
64,467,write-random-s43,write,random,43,560 730 295 988 37 675 904 16,8.0,8.0,
64,465,write-random-s44,write,random,44,552 619 641 44 160 12 923 747,8.0,8.0,
64,466,write-random-s44,write,random,44,552 619 641 44 160 12 923 747,8.0,8.0,
64,467,write-random-s44,write,random,44,552 619 641 44 160 12 923 747,8.0,8.0,
64,465,write-random-s45,write,random,45,602 442 800 754 657 1009 1002 373,8.0,8.0,
64,466,write-random-s45,write,random,45,602 442 800 754 657 1009 1002 373,8.0,8.0,
64,467,write-random-s45,write,random,45,602 442 800 754 657 1009 1002 373,8.0,8.0,
64,465,write-random-s46,write,random,46,552 265 471 228 641 534 460 647,8.0,8.0,
64,466,write-random-s46,write,random,46,552 265 471 228 641 534 460 647,8.0,8.0,
64,467,write-random-s46,write,random,46,552 265 471 228 641 534 460 647,8.0,8.0,
64,465,write-random-s47,write,random,47,602 728 118 570 176 491 445 281,8.0,8.0,
64,466,write-random-s47,write,random,47,602 728 118 570 176 491 445 281,8.0,8.0,
64,467,write-random-s47,write,random,47,602 728 118 570 176 491 445 281,8.0,8.0,
64,465,write-random-s48,write,random,48,330 784 372 712 985 630 721 642,8.0,8.0,
64,466,write-random-s48,write,random,48,330 784 372 712 985 630 721 642,8.0,8.0,
64,467,write-random-s48,write,random,48,330 784 372 712 985 630 721 642,8.0,8.0,
