entries,round_trip,case,op,start,seed,stagger,first_lines,start_delays,interval,window_interval,longest_round_trip,problem,settled_interval
64,468,read-zero-s1,read,zero,1,0,0 0 0 0 0 0 0 0,,8.0,8.0,496,,
64,468,read-split1-s1,read,split1,1,0,0 1 0 1 0 1 0 1,,8.0,8.0016,496,,
64,468,read-split2-s1,read,split2,1,0,0 2 0 2 0 2 0 2,,8.0,8.0032,496,,
64,468,read-host-s1,read,host,1,0,0 1 2 3 4 5 6 7,,8.0,8.0024,496,,
64,468,write-zero-s1,write,zero,1,0,0 0 0 0 0 0 0 0,,8.0,8.0,468,,
64,468,write-split1-s1,write,split1,1,0,0 1 0 1 0 1 0 1,,8.0,8.0,468,,
64,468,write-split2-s1,write,split2,1,0,0 2 0 2 0 2 0 2,,8.0,8.0,468,,
64,468,write-host-s1,write,host,1,0,0 1 2 3 4 5 6 7,,8.0,8.0,468,,
64,468,mix-zero-s1,mix,zero,1,0,0 0 0 0 0 0 0 0,,7.65104,7.6546,482,,
64,468,read-random-s1,read,random,1,0,984 576 878 544 910 497 433 611,,8.0,8.0024,496,,
64,468,write-random-s1,write,random,1,0,984 576 878 544 910 497 433 611,,8.0,8.0,468,,
64,468,mix-random-s1,mix,random,1,0,984 576 878 544 910 497 433 611,,7.6557,7.66,486,,
64,468,read-random-s2,read,random,2,0,938 755 409 54 926 22 919 401,,8.0,8.0024,496,,
64,468,write-random-s2,write,random,2,0,938 755 409 54 926 22 919 401,,8.0,8.0,468,,
64,468,mix-random-s2,mix,random,2,0,938 755 409 54 926 22 919 401,,7.65407,7.6546,484,,
64,468,mix-zero-s2,mix,zero,2,0,0 0 0 0 0 0 0 0,,7.65297,7.6562,485,,
64,468,read-random-s3,read,random,3,0,984 290 56 744 431 1003 998 527,,8.0,8.0032,496,,
64,468,write-random-s3,write,random,3,0,984 290 56 744 431 1003 998 527,,8.0,8.0,468,,
64,468,mix-random-s3,mix,random,3,0,984 290 56 744 431 1003 998 527,,7.65566,7.6552,484,,
64,468,mix-zero-s3,mix,zero,3,0,0 0 0 0 0 0 0 0,,7.6551,7.6564,485,,
64,468,read-random-s4,read,random,4,0,960 403 926 280 298 324 1013 244,,8.0,8.0024,496,,
64,468,write-random-s4,write,random,4,0,960 403 926 280 298 324 1013 244,,8.0,8.0,468,,
64,468,mix-random-s4,mix,random,4,0,960 403 926 280 298 324 1013 244,,7.65242,7.6538,486,,
64,468,mix-zero-s4,mix,zero,4,0,0 0 0 0 0 0 0 0,,7.65471,7.6524,483,,
64,468,read-random-s5,read,random,5,0,946 578 575 966 795 697 900 874,,8.0,8.0032,496,,
64,468,write-random-s5,write,random,5,0,946 578 575 966 795 697 900 874,,8.0,8.0,468,,
64,468,mix-random-s5,mix,random,5,0,946 578 575 966 795 697 900 874,,7.65914,7.6604,489,,
64,468,mix-zero-s5,mix,zero,5,0,0 0 0 0 0 0 0 0,,7.65453,7.6552,486,,
64,468,read-random-s6,read,random,6,0,960 753 200 464 779 862 418 152,,8.0,8.0032,496,,
64,468,write-random-s6,write,random,6,0,960 753 200 464 779 862 418 152,,8.0,8.0,468,,
64,468,mix-random-s6,mix,random,6,0,960 753 200 464 779 862 418 152,,7.6582,7.6578,485,,
64,468,mix-zero-s6,mix,zero,6,0,0 0 0 0 0 0 0 0,,7.65498,7.6602,486,,
64,468,read-random-s7,read,random,7,0,946 288 361 782 314 163 467 774,,8.0,8.0032,496,,
64,468,write-random-s7,write,random,7,0,946 288 361 782 314 163 467 774,,8.0,8.0,468,,
64,468,mix-random-s7,mix,random,7,0,946 288 361 782 314 163 467 774,,7.65866,7.6598,486,,
64,468,mix-zero-s7,mix,zero,7,0,0 0 0 0 0 0 0 0,,7.65394,7.6522,486,,
64,468,read-random-s8,read,random,8,0,704 303 7 318 654 997 578 886,,8.0,8.0032,496,,
64,468,write-random-s8,write,random,8,0,704 303 7 318 654 997 578 886,,8.0,8.0,468,,
64,468,mix-random-s8,mix,random,8,0,704 303 7 318 654 997 578 886,,7.65438,7.6548,486,,
64,468,mix-zero-s8,mix,zero,8,0,0 0 0 0 0 0 0 0,,7.65526,7.653,487,,
64,468,read-random-s9,read,random,9,0,690 766 422 992 191 24 563 232,,8.0,8.0032,496,,
64,468,write-random-s9,write,random,9,0,690 766 422 992 191 24 563 232,,8.0,8.0,468,,
64,468,mix-random-s9,mix,random,9,0,690 766 422 992 191 24 563 232,,7.64936,7.652,483,,
64,468,mix-zero-s9,mix,zero,9,0,0 0 0 0 0 0 0 0,,7.6563,7.656,484,,
64,468,read-random-s10,read,random,10,0,704 589 849 502 175 511 21 794,,8.0,8.0032,496,,
64,468,write-random-s10,write,random,10,0,704 589 849 502 175 511 21 794,,8.0,8.0,468,,
64,468,mix-random-s10,mix,random,10,0,704 589 849 502 175 511 21 794,,7.6603,7.6642,487,,
64,468,mix-zero-s10,mix,zero,10,0,0 0 0 0 0 0 0 0,,7.65289,7.6546,486,,
64,468,read-random-s11,read,random,11,0,690 412 752 808 670 514 100 132,,8.0,8.0008,496,,
64,468,write-random-s11,write,random,11,0,690 412 752 808 670 514 100 132,,8.0,8.0,468,,
64,468,mix-random-s11,mix,random,11,0,690 412 752 808 670 514 100 132,,7.65647,7.658,488,,
64,468,mix-zero-s11,mix,zero,11,0,0 0 0 0 0 0 0 0,,7.65332,7.656,491,,
64,468,read-random-s12,read,random,12,0,682 301 342 216 539 173 119 639,,8.0,8.0032,496,,
64,468,write-random-s12,write,random,12,0,682 301 342 216 539 173 119 639,,8.0,8.0,468,,
64,468,mix-random-s12,mix,random,12,0,682 301 342 216 539 173 119 639,,7.65099,7.6514,485,,
64,468,mix-zero-s12,mix,zero,12,0,0 0 0 0 0 0 0 0,,7.65562,7.6514,486,,
64,468,read-random-s13,read,random,13,0,728 764 247 518 42 848 6 481,,8.0,8.0,496,,
64,468,write-random-s13,write,random,13,0,728 764 247 518 42 848 6 481,,8.0,8.0,468,,
64,468,mix-random-s13,mix,random,13,0,728 764 247 518 42 848 6 481,,7.65339,7.655,483,,
64,468,mix-zero-s13,mix,zero,13,0,0 0 0 0 0 0 0 0,,7.65703,7.6584,486,,
64,468,read-random-s14,read,random,14,0,682 591 512 16 58 695 544 531,,8.0,8.0016,496,,
64,468,write-random-s14,write,random,14,0,682 591 512 16 58 695 544 531,,8.00006,8.0032,468,,
64,468,mix-random-s14,mix,random,14,0,682 591 512 16 58 695 544 531,,7.6522,7.6528,486,,
64,468,mix-zero-s14,mix,zero,14,0,0 0 0 0 0 0 0 0,,7.65508,7.6534,485,,
64,468,read-random-s15,read,random,15,0,728 414 929 718 523 330 593 397,,8.0,8.0024,496,,
64,468,write-random-s15,write,random,15,0,728 414 929 718 523 330 593 397,,8.0,8.0,468,,
64,468,mix-random-s15,mix,random,15,0,728 414 929 718 523 330 593 397,,7.6532,7.655,485,,
64,468,mix-zero-s15,mix,zero,15,0,0 0 0 0 0 0 0 0,,7.65592,7.6556,482,,
64,468,read-random-s16,read,random,16,0,456 86 675 572 354 727 317 534,,8.0,8.0024,496,,
64,468,write-random-s16,write,random,16,0,456 86 675 572 354 727 317 534,,8.0,8.0,468,,
64,468,mix-random-s16,mix,random,16,0,456 86 675 572 354 727 317 534,,7.65833,7.658,484,,
64,468,mix-zero-s16,mix,zero,16,0,0 0 0 0 0 0 0 0,,7.65339,7.655,485,,
64,468,read-random-s17,read,random,17,0,442 903 770 226 851 298 332 392,,8.0,8.0024,496,,
64,468,write-random-s17,write,random,17,0,442 903 770 226 851 298 332 392,,8.0,8.0,468,,
64,468,mix-random-s17,mix,random,17,0,442 903 770 226 851 298 332 392,,7.65254,7.6526,486,,
64,468,mix-zero-s17,mix,zero,17,0,0 0 0 0 0 0 0 0,,7.65989,7.6568,485,,
64,468,read-random-s18,read,random,18,0,456 820 501 756 835 205 874 634,,8.0,8.0024,496,,
64,468,write-random-s18,write,random,18,0,456 820 501 756 835 205 874 634,,8.0,8.0,468,,
64,468,mix-random-s18,mix,random,18,0,456 820 501 756 835 205 874 634,,7.65236,7.6544,484,,
64,468,mix-zero-s18,mix,zero,18,0,0 0 0 0 0 0 0 0,,7.65682,7.6604,486,,
64,468,read-random-s19,read,random,19,0,442 229 84 42 370 816 795 484,,8.0,8.0024,496,,
64,468,write-random-s19,write,random,19,0,442 229 84 42 370 816 795 484,,8.0,8.0,468,,
64,468,mix-random-s19,mix,random,19,0,442 229 84 42 370 816 795 484,,7.65538,7.656,484,,
64,468,mix-zero-s19,mix,zero,19,0,0 0 0 0 0 0 0 0,,7.65868,7.6602,486,,
64,468,read-random-s20,read,random,20,0,418 84 1010 986 503 415 776 799,,8.0,8.0024,496,,
64,468,write-random-s20,write,random,20,0,418 84 1010 986 503 415 776 799,,8.0,8.0,468,,
64,468,mix-random-s20,mix,random,20,0,418 84 1010 986 503 415 776 799,,7.65301,7.6542,486,,
64,468,mix-zero-s20,mix,zero,20,0,0 0 0 0 0 0 0 0,,7.6597,7.661,488,,
64,468,read-random-s21,read,random,21,0,464 901 595 260 966 610 889 129,,8.0,8.0032,496,,
64,468,write-random-s21,write,random,21,0,464 901 595 260 966 610 889 129,,8.0,8.0,468,,
64,468,mix-random-s21,mix,random,21,0,464 901 595 260 966 610 889 129,,7.65784,7.6578,494,,
64,468,mix-zero-s21,mix,zero,21,0,0 0 0 0 0 0 0 0,,7.65391,7.6562,490,,
64,468,read-random-s22,read,random,22,0,418 822 164 786 982 901 351 883,,8.0,8.0032,496,,
64,468,write-random-s22,write,random,22,0,418 822 164 786 982 901 351 883,,8.0,8.0,468,,
64,468,mix-random-s22,mix,random,22,0,418 822 164 786 982 901 351 883,,7.65362,7.6526,484,,
64,468,mix-zero-s22,mix,zero,22,0,0 0 0 0 0 0 0 0,,7.65263,7.6542,486,,
64,468,read-random-s23,read,random,23,0,464 231 261 460 487 120 302 237,,8.0,8.0024,496,,
64,468,write-random-s23,write,random,23,0,464 231 261 460 487 120 302 237,,8.0,8.0,468,,
64,468,mix-random-s23,mix,random,23,0,464 231 261 460 487 120 302 237,,7.65243,7.6534,485,,
64,468,mix-zero-s23,mix,zero,23,0,0 0 0 0 0 0 0 0,,7.65264,7.6516,486,,
64,468,read-random-s24,read,random,24,0,162 232 107 1020 595 830 703 157,,8.0,8.0024,496,,
64,468,write-random-s24,write,random,24,0,162 232 107 1020 595 830 703 157,,8.00113,8.0048,468,,8.0
64,468,mix-random-s24,mix,random,24,0,162 232 107 1020 595 830 703 157,,7.66115,7.6608,486,,
64,468,mix-zero-s24,mix,zero,24,0,0 0 0 0 0 0 0 0,,7.65141,7.6494,484,,
64,468,write-lanes00122020-s1,write,lanes:00122020,1,0,0 0 1 2 2 0 2 0,,8.0,8.0,468,,
64,468,write-lanes11232201-s1,write,lanes:11232201,1,0,1 1 2 3 2 2 0 1,,8.0,8.0,468,,
64,468,write-lanes23002312-s1,write,lanes:23002312,1,0,2 3 0 0 2 3 1 2,,8.0,8.0,468,,
64,468,write-lanes32020101-s1,write,lanes:32020101,1,0,3 2 0 2 0 1 0 1,,8.0,8.0,468,,
64,468,read-random-s1-t200,read,random,1,200,984 576 878 544 910 497 433 611,118 66 159 193 22 93 83 112,7.99983,8.0128,496,,
64,468,write-random-s1-t200,write,random,1,200,984 576 878 544 910 497 433 611,118 66 159 193 22 93 83 112,8.0,8.0,468,,
64,468,mix-random-s1-t200,mix,random,1,200,984 576 878 544 910 497 433 611,118 66 159 193 22 93 83 112,7.65574,7.6578,486,,
64,468,read-random-s2-t200,read,random,2,200,938 755 409 54 926 22 919 401,80 138 19 199 75 65 83 95,7.99983,8.0032,496,,
64,468,write-random-s2-t200,write,random,2,200,938 755 409 54 926 22 919 401,80 138 19 199 75 65 83 95,8.0,8.0,468,,
64,468,mix-random-s2-t200,mix,random,2,200,938 755 409 54 926 22 919 401,80 138 19 199 75 65 83 95,7.65542,7.6596,487,,
64,468,read-random-s3-t200,read,random,3,200,984 290 56 744 431 1003 998 527,32 160 88 12 83 84 82 80,7.9998,8.0204,496,,
64,468,write-random-s3-t200,write,random,3,200,984 290 56 744 431 1003 998 527,32 160 88 12 83 84 82 80,8.0,8.0,468,,
64,468,mix-random-s3-t200,mix,random,3,200,984 290 56 744 431 1003 998 527,32 160 88 12 83 84 82 80,7.65673,7.6622,484,,
64,468,read-random-s4-t200,read,random,4,200,960 403 926 280 298 324 1013 244,171 166 149 118 64 141 131 21,7.99983,8.0024,496,,
64,468,write-random-s4-t200,write,random,4,200,960 403 926 280 298 324 1013 244,171 166 149 118 64 141 131 21,8.0,8.0,468,,
64,468,mix-random-s4-t200,mix,random,4,200,960 403 926 280 298 324 1013 244,171 166 149 118 64 141 131 21,7.65675,7.6618,486,,
64,468,read-random-s5-t200,read,random,5,200,946 578 575 966 795 697 900 874,135 115 141 119 176 19 19 168,7.99975,8.0258,496,,
64,468,write-random-s5-t200,write,random,5,200,946 578 575 966 795 697 900 874,135 115 141 119 176 19 19 168,8.0,8.0,468,,
64,468,mix-random-s5-t200,mix,random,5,200,946 578 575 966 795 697 900 874,135 115 141 119 176 19 19 168,7.65664,7.659,484,,
64,468,read-random-s6-t200,read,random,6,200,960 753 200 464 779 862 418 152,40 7 147 130 7 76 35 22,7.99979,8.0056,496,,
64,468,write-random-s6-t200,write,random,6,200,960 753 200 464 779 862 418 152,40 7 147 130 7 76 35 22,8.0,8.0,468,,
64,468,mix-random-s6-t200,mix,random,6,200,960 753 200 464 779 862 418 152,40 7 147 130 7 76 35 22,7.6557,7.66,487,,
64,468,read-random-s7-t200,read,random,7,200,946 288 361 782 314 163 467 774,158 116 59 112 117 118 160 135,7.9999,8.0112,496,,
64,468,write-random-s7-t200,write,random,7,200,946 288 361 782 314 163 467 774,158 116 59 112 117 118 160 135,8.0,8.0,468,,
64,468,mix-random-s7-t200,mix,random,7,200,946 288 361 782 314 163 467 774,158 116 59 112 117 118 160 135,7.65538,7.6572,484,,
64,468,read-random-s8-t200,read,random,8,200,704 303 7 318 654 997 578 886,148 46 2 195 162 43 182 112,7.9997,8.0344,496,,
64,468,write-random-s8-t200,write,random,8,200,704 303 7 318 654 997 578 886,148 46 2 195 162 43 182 112,8.0,8.0,468,,
64,468,mix-random-s8-t200,mix,random,8,200,704 303 7 318 654 997 578 886,148 46 2 195 162 43 182 112,7.66333,7.6676,484,,
64,471,read-zero-s1,read,zero,1,0,0 0 0 0 0 0 0 0,,8.0,8.0,496,,
64,471,read-split1-s1,read,split1,1,0,0 1 0 1 0 1 0 1,,8.0,8.0016,496,,
64,471,read-split2-s1,read,split2,1,0,0 2 0 2 0 2 0 2,,8.0,8.0032,496,,
64,471,read-host-s1,read,host,1,0,0 1 2 3 4 5 6 7,,8.0,8.0024,496,,
64,471,write-zero-s1,write,zero,1,0,0 0 0 0 0 0 0 0,,8.0,8.0,471,,
64,471,write-split1-s1,write,split1,1,0,0 1 0 1 0 1 0 1,,8.0,8.0,471,,
64,471,write-split2-s1,write,split2,1,0,0 2 0 2 0 2 0 2,,8.0,8.0,471,,
64,471,write-host-s1,write,host,1,0,0 1 2 3 4 5 6 7,,8.0,8.0,471,,
64,471,mix-zero-s1,mix,zero,1,0,0 0 0 0 0 0 0 0,,7.70101,7.699,486,,
64,471,read-random-s1,read,random,1,0,984 576 878 544 910 497 433 611,,8.0,8.0024,496,,
64,471,write-random-s1,write,random,1,0,984 576 878 544 910 497 433 611,,8.0,8.0,471,,
64,471,mix-random-s1,mix,random,1,0,984 576 878 544 910 497 433 611,,7.69846,7.6984,489,,
64,471,read-random-s2,read,random,2,0,938 755 409 54 926 22 919 401,,8.0,8.0024,496,,
64,471,write-random-s2,write,random,2,0,938 755 409 54 926 22 919 401,,8.0,8.0,471,,
64,471,mix-random-s2,mix,random,2,0,938 755 409 54 926 22 919 401,,7.70101,7.7022,489,,
64,471,mix-zero-s2,mix,zero,2,0,0 0 0 0 0 0 0 0,,7.7041,7.7048,490,,
64,471,read-random-s3,read,random,3,0,984 290 56 744 431 1003 998 527,,8.0,8.0032,496,,
64,471,write-random-s3,write,random,3,0,984 290 56 744 431 1003 998 527,,8.0,8.0,471,,
64,471,mix-random-s3,mix,random,3,0,984 290 56 744 431 1003 998 527,,7.70238,7.7014,493,,
64,471,mix-zero-s3,mix,zero,3,0,0 0 0 0 0 0 0 0,,7.70501,7.7022,489,,
64,471,read-random-s4,read,random,4,0,960 403 926 280 298 324 1013 244,,8.0,8.0024,496,,
64,471,write-random-s4,write,random,4,0,960 403 926 280 298 324 1013 244,,8.0,8.0,471,,
64,471,mix-random-s4,mix,random,4,0,960 403 926 280 298 324 1013 244,,7.69848,7.6994,489,,
64,471,mix-zero-s4,mix,zero,4,0,0 0 0 0 0 0 0 0,,7.6989,7.706,489,,
64,471,read-random-s5,read,random,5,0,946 578 575 966 795 697 900 874,,8.0,8.0032,496,,
64,471,write-random-s5,write,random,5,0,946 578 575 966 795 697 900 874,,8.0,8.0,471,,
64,471,mix-random-s5,mix,random,5,0,946 578 575 966 795 697 900 874,,7.7038,7.7054,491,,
64,471,mix-zero-s5,mix,zero,5,0,0 0 0 0 0 0 0 0,,7.69767,7.6992,489,,
64,471,read-random-s6,read,random,6,0,960 753 200 464 779 862 418 152,,8.0,8.0032,496,,
64,471,write-random-s6,write,random,6,0,960 753 200 464 779 862 418 152,,8.0,8.0,471,,
64,471,mix-random-s6,mix,random,6,0,960 753 200 464 779 862 418 152,,7.70221,7.7028,487,,
64,471,mix-zero-s6,mix,zero,6,0,0 0 0 0 0 0 0 0,,7.69679,7.6982,488,,
64,471,read-random-s7,read,random,7,0,946 288 361 782 314 163 467 774,,8.0,8.0032,496,,
64,471,write-random-s7,write,random,7,0,946 288 361 782 314 163 467 774,,8.0,8.0,471,,
64,471,mix-random-s7,mix,random,7,0,946 288 361 782 314 163 467 774,,7.69983,7.6992,488,,
64,471,mix-zero-s7,mix,zero,7,0,0 0 0 0 0 0 0 0,,7.69835,7.7046,487,,
64,471,read-random-s8,read,random,8,0,704 303 7 318 654 997 578 886,,8.0,8.0032,496,,
64,471,write-random-s8,write,random,8,0,704 303 7 318 654 997 578 886,,8.0,8.0,471,,
64,471,mix-random-s8,mix,random,8,0,704 303 7 318 654 997 578 886,,7.697,7.6964,490,,
64,471,mix-zero-s8,mix,zero,8,0,0 0 0 0 0 0 0 0,,7.70688,7.7028,489,,
64,471,read-random-s9,read,random,9,0,690 766 422 992 191 24 563 232,,8.0,8.0032,496,,
64,471,write-random-s9,write,random,9,0,690 766 422 992 191 24 563 232,,8.0,8.0,471,,
64,471,mix-random-s9,mix,random,9,0,690 766 422 992 191 24 563 232,,7.70017,7.6978,486,,
64,471,mix-zero-s9,mix,zero,9,0,0 0 0 0 0 0 0 0,,7.69691,7.6972,489,,
64,471,read-random-s10,read,random,10,0,704 589 849 502 175 511 21 794,,8.0,8.0032,496,,
64,471,write-random-s10,write,random,10,0,704 589 849 502 175 511 21 794,,8.0,8.0,471,,
64,471,mix-random-s10,mix,random,10,0,704 589 849 502 175 511 21 794,,7.69793,7.6998,491,,
64,471,mix-zero-s10,mix,zero,10,0,0 0 0 0 0 0 0 0,,7.69633,7.7036,488,,
64,471,read-random-s11,read,random,11,0,690 412 752 808 670 514 100 132,,8.0,8.0008,496,,
64,471,write-random-s11,write,random,11,0,690 412 752 808 670 514 100 132,,8.0,8.0,471,,
64,471,mix-random-s11,mix,random,11,0,690 412 752 808 670 514 100 132,,7.69935,7.7002,489,,
64,471,mix-zero-s11,mix,zero,11,0,0 0 0 0 0 0 0 0,,7.70029,7.7034,486,,
64,471,read-random-s12,read,random,12,0,682 301 342 216 539 173 119 639,,8.0,8.0032,496,,
64,471,write-random-s12,write,random,12,0,682 301 342 216 539 173 119 639,,8.0,8.0,471,,
64,471,mix-random-s12,mix,random,12,0,682 301 342 216 539 173 119 639,,7.69845,7.6962,489,,
64,471,mix-zero-s12,mix,zero,12,0,0 0 0 0 0 0 0 0,,7.70272,7.7026,487,,
64,471,read-random-s13,read,random,13,0,728 764 247 518 42 848 6 481,,8.0,8.0,496,,
64,471,write-random-s13,write,random,13,0,728 764 247 518 42 848 6 481,,8.0,8.0,471,,
64,471,mix-random-s13,mix,random,13,0,728 764 247 518 42 848 6 481,,7.69971,7.7006,486,,
64,471,mix-zero-s13,mix,zero,13,0,0 0 0 0 0 0 0 0,,7.70268,7.704,489,,
64,471,read-random-s14,read,random,14,0,682 591 512 16 58 695 544 531,,8.0,8.0016,496,,
64,471,write-random-s14,write,random,14,0,682 591 512 16 58 695 544 531,,8.00006,8.0032,471,,
64,471,mix-random-s14,mix,random,14,0,682 591 512 16 58 695 544 531,,7.70107,7.702,487,,
64,471,mix-zero-s14,mix,zero,14,0,0 0 0 0 0 0 0 0,,7.70139,7.7028,487,,
64,471,read-random-s15,read,random,15,0,728 414 929 718 523 330 593 397,,8.0,8.0024,496,,
64,471,write-random-s15,write,random,15,0,728 414 929 718 523 330 593 397,,8.0,8.0,471,,
64,471,mix-random-s15,mix,random,15,0,728 414 929 718 523 330 593 397,,7.69869,7.6994,486,,
64,471,mix-zero-s15,mix,zero,15,0,0 0 0 0 0 0 0 0,,7.69911,7.7052,488,,
64,471,read-random-s16,read,random,16,0,456 86 675 572 354 727 317 534,,8.0,8.0024,496,,
64,471,write-random-s16,write,random,16,0,456 86 675 572 354 727 317 534,,8.0,8.0,471,,
64,471,mix-random-s16,mix,random,16,0,456 86 675 572 354 727 317 534,,7.70338,7.702,489,,
64,471,mix-zero-s16,mix,zero,16,0,0 0 0 0 0 0 0 0,,7.69698,7.7024,487,,
64,471,read-random-s17,read,random,17,0,442 903 770 226 851 298 332 392,,8.0,8.0024,496,,
64,471,write-random-s17,write,random,17,0,442 903 770 226 851 298 332 392,,8.0,8.0,471,,
64,471,mix-random-s17,mix,random,17,0,442 903 770 226 851 298 332 392,,7.7036,7.7068,487,,
64,471,mix-zero-s17,mix,zero,17,0,0 0 0 0 0 0 0 0,,7.69955,7.7022,488,,
64,471,read-random-s18,read,random,18,0,456 820 501 756 835 205 874 634,,8.0,8.0024,496,,
64,471,write-random-s18,write,random,18,0,456 820 501 756 835 205 874 634,,8.0,8.0,471,,
64,471,mix-random-s18,mix,random,18,0,456 820 501 756 835 205 874 634,,7.70046,7.698,489,,
64,471,mix-zero-s18,mix,zero,18,0,0 0 0 0 0 0 0 0,,7.70024,7.7024,489,,
64,471,read-random-s19,read,random,19,0,442 229 84 42 370 816 795 484,,8.0,8.0024,496,,
64,471,write-random-s19,write,random,19,0,442 229 84 42 370 816 795 484,,8.0,8.0,471,,
64,471,mix-random-s19,mix,random,19,0,442 229 84 42 370 816 795 484,,7.70035,7.6982,486,,
64,471,mix-zero-s19,mix,zero,19,0,0 0 0 0 0 0 0 0,,7.69972,7.698,486,,
64,471,read-random-s20,read,random,20,0,418 84 1010 986 503 415 776 799,,8.0,8.0024,496,,
64,471,write-random-s20,write,random,20,0,418 84 1010 986 503 415 776 799,,8.0,8.0,471,,
64,471,mix-random-s20,mix,random,20,0,418 84 1010 986 503 415 776 799,,7.69832,7.6976,486,,
64,471,mix-zero-s20,mix,zero,20,0,0 0 0 0 0 0 0 0,,7.69815,7.7016,486,,
64,471,read-random-s21,read,random,21,0,464 901 595 260 966 610 889 129,,8.0,8.0032,496,,
64,471,write-random-s21,write,random,21,0,464 901 595 260 966 610 889 129,,8.0,8.0,471,,
64,471,mix-random-s21,mix,random,21,0,464 901 595 260 966 610 889 129,,7.69891,7.699,490,,
64,471,mix-zero-s21,mix,zero,21,0,0 0 0 0 0 0 0 0,,7.69922,7.7006,488,,
64,471,read-random-s22,read,random,22,0,418 822 164 786 982 901 351 883,,8.0,8.0032,496,,
64,471,write-random-s22,write,random,22,0,418 822 164 786 982 901 351 883,,8.0,8.0,471,,
64,471,mix-random-s22,mix,random,22,0,418 822 164 786 982 901 351 883,,7.69669,7.6994,487,,
64,471,mix-zero-s22,mix,zero,22,0,0 0 0 0 0 0 0 0,,7.69868,7.7046,487,,
64,471,read-random-s23,read,random,23,0,464 231 261 460 487 120 302 237,,8.0,8.0024,496,,
64,471,write-random-s23,write,random,23,0,464 231 261 460 487 120 302 237,,8.0,8.0,471,,
64,471,mix-random-s23,mix,random,23,0,464 231 261 460 487 120 302 237,,7.70323,7.7042,488,,
64,471,mix-zero-s23,mix,zero,23,0,0 0 0 0 0 0 0 0,,7.70518,7.7026,487,,
64,471,read-random-s24,read,random,24,0,162 232 107 1020 595 830 703 157,,8.0,8.0024,496,,
64,471,write-random-s24,write,random,24,0,162 232 107 1020 595 830 703 157,,8.0,8.0,471,,
64,471,mix-random-s24,mix,random,24,0,162 232 107 1020 595 830 703 157,,7.69721,7.7008,487,,
64,471,mix-zero-s24,mix,zero,24,0,0 0 0 0 0 0 0 0,,7.69892,7.6994,486,,
64,471,write-lanes00122020-s1,write,lanes:00122020,1,0,0 0 1 2 2 0 2 0,,8.0,8.0,471,,
64,471,write-lanes11232201-s1,write,lanes:11232201,1,0,1 1 2 3 2 2 0 1,,8.0,8.0,471,,
64,471,write-lanes23002312-s1,write,lanes:23002312,1,0,2 3 0 0 2 3 1 2,,8.0,8.0,471,,
64,471,write-lanes32020101-s1,write,lanes:32020101,1,0,3 2 0 2 0 1 0 1,,8.00003,8.0,471,,
64,471,read-random-s1-t200,read,random,1,200,984 576 878 544 910 497 433 611,118 66 159 193 22 93 83 112,7.99982,8.0128,496,,
64,471,write-random-s1-t200,write,random,1,200,984 576 878 544 910 497 433 611,118 66 159 193 22 93 83 112,8.0,8.0,471,,
64,471,mix-random-s1-t200,mix,random,1,200,984 576 878 544 910 497 433 611,118 66 159 193 22 93 83 112,7.69874,7.6998,488,,
64,471,read-random-s2-t200,read,random,2,200,938 755 409 54 926 22 919 401,80 138 19 199 75 65 83 95,7.99983,8.0032,496,,
64,471,write-random-s2-t200,write,random,2,200,938 755 409 54 926 22 919 401,80 138 19 199 75 65 83 95,8.0,8.0,471,,
64,471,mix-random-s2-t200,mix,random,2,200,938 755 409 54 926 22 919 401,80 138 19 199 75 65 83 95,7.69644,7.7024,485,,
64,471,read-random-s3-t200,read,random,3,200,984 290 56 744 431 1003 998 527,32 160 88 12 83 84 82 80,7.9998,8.0256,496,,
64,471,write-random-s3-t200,write,random,3,200,984 290 56 744 431 1003 998 527,32 160 88 12 83 84 82 80,8.0,8.0,471,,
64,471,mix-random-s3-t200,mix,random,3,200,984 290 56 744 431 1003 998 527,32 160 88 12 83 84 82 80,7.70739,7.7114,489,,
64,471,read-random-s4-t200,read,random,4,200,960 403 926 280 298 324 1013 244,171 166 149 118 64 141 131 21,7.99983,8.0024,496,,
64,471,write-random-s4-t200,write,random,4,200,960 403 926 280 298 324 1013 244,171 166 149 118 64 141 131 21,8.0,8.0,471,,
64,471,mix-random-s4-t200,mix,random,4,200,960 403 926 280 298 324 1013 244,171 166 149 118 64 141 131 21,7.70289,7.7014,487,,
64,471,read-random-s5-t200,read,random,5,200,946 578 575 966 795 697 900 874,135 115 141 119 176 19 19 168,7.99974,8.0258,496,,
64,471,write-random-s5-t200,write,random,5,200,946 578 575 966 795 697 900 874,135 115 141 119 176 19 19 168,8.0,8.0,471,,
64,471,mix-random-s5-t200,mix,random,5,200,946 578 575 966 795 697 900 874,135 115 141 119 176 19 19 168,7.70597,7.7108,486,,
64,471,read-random-s6-t200,read,random,6,200,960 753 200 464 779 862 418 152,40 7 147 130 7 76 35 22,7.99979,8.0056,496,,
64,471,write-random-s6-t200,write,random,6,200,960 753 200 464 779 862 418 152,40 7 147 130 7 76 35 22,8.0,8.0,471,,
64,471,mix-random-s6-t200,mix,random,6,200,960 753 200 464 779 862 418 152,40 7 147 130 7 76 35 22,7.70317,7.712,487,,
64,471,read-random-s7-t200,read,random,7,200,946 288 361 782 314 163 467 774,158 116 59 112 117 118 160 135,7.9999,8.0112,496,,
64,471,write-random-s7-t200,write,random,7,200,946 288 361 782 314 163 467 774,158 116 59 112 117 118 160 135,8.00001,8.0,471,,
64,471,mix-random-s7-t200,mix,random,7,200,946 288 361 782 314 163 467 774,158 116 59 112 117 118 160 135,7.69726,7.702,489,,
64,471,read-random-s8-t200,read,random,8,200,704 303 7 318 654 997 578 886,148 46 2 195 162 43 182 112,7.9997,8.0344,496,,
64,471,write-random-s8-t200,write,random,8,200,704 303 7 318 654 997 578 886,148 46 2 195 162 43 182 112,8.0,8.0,471,,
64,471,mix-random-s8-t200,mix,random,8,200,704 303 7 318 654 997 578 886,148 46 2 195 162 43 182 112,7.70889,7.705,486,,
64,473,read-zero-s1,read,zero,1,0,0 0 0 0 0 0 0 0,,8.0,8.0,496,,
64,473,read-split1-s1,read,split1,1,0,0 1 0 1 0 1 0 1,,8.0,8.0016,496,,
64,473,read-split2-s1,read,split2,1,0,0 2 0 2 0 2 0 2,,8.0,8.0032,496,,
64,473,read-host-s1,read,host,1,0,0 1 2 3 4 5 6 7,,8.0,8.0024,496,,
64,473,write-zero-s1,write,zero,1,0,0 0 0 0 0 0 0 0,,8.0,8.0,473,,
64,473,write-split1-s1,write,split1,1,0,0 1 0 1 0 1 0 1,,8.00015,8.0048,473,,
64,473,write-split2-s1,write,split2,1,0,0 2 0 2 0 2 0 2,,8.0,8.0,473,,
64,473,write-host-s1,write,host,1,0,0 1 2 3 4 5 6 7,,8.00137,8.0048,473,,8.00014
64,473,mix-zero-s1,mix,zero,1,0,0 0 0 0 0 0 0 0,,7.72851,7.7274,491,,
64,473,read-random-s1,read,random,1,0,984 576 878 544 910 497 433 611,,8.0,8.0024,496,,
64,473,write-random-s1,write,random,1,0,984 576 878 544 910 497 433 611,,8.00001,8.0016,473,,
64,473,mix-random-s1,mix,random,1,0,984 576 878 544 910 497 433 611,,7.73156,7.7372,491,,
64,473,read-random-s2,read,random,2,0,938 755 409 54 926 22 919 401,,8.0,8.0024,496,,
64,473,write-random-s2,write,random,2,0,938 755 409 54 926 22 919 401,,8.0,8.0,473,,
64,473,mix-random-s2,mix,random,2,0,938 755 409 54 926 22 919 401,,7.72885,7.731,489,,
64,473,mix-zero-s2,mix,zero,2,0,0 0 0 0 0 0 0 0,,7.73291,7.7318,488,,
64,473,read-random-s3,read,random,3,0,984 290 56 744 431 1003 998 527,,8.0,8.0032,496,,
64,473,write-random-s3,write,random,3,0,984 290 56 744 431 1003 998 527,,8.0,8.0,473,,
64,473,mix-random-s3,mix,random,3,0,984 290 56 744 431 1003 998 527,,7.72747,7.7286,488,,
64,473,mix-zero-s3,mix,zero,3,0,0 0 0 0 0 0 0 0,,7.72895,7.7314,493,,
64,473,read-random-s4,read,random,4,0,960 403 926 280 298 324 1013 244,,8.0,8.0024,496,,
64,473,write-random-s4,write,random,4,0,960 403 926 280 298 324 1013 244,,8.0,8.0,473,,
64,473,mix-random-s4,mix,random,4,0,960 403 926 280 298 324 1013 244,,7.7312,7.733,488,,
64,473,mix-zero-s4,mix,zero,4,0,0 0 0 0 0 0 0 0,,7.73725,7.7378,490,,
64,473,read-random-s5,read,random,5,0,946 578 575 966 795 697 900 874,,8.0,8.0032,496,,
64,473,write-random-s5,write,random,5,0,946 578 575 966 795 697 900 874,,8.0,8.0,473,,
64,473,mix-random-s5,mix,random,5,0,946 578 575 966 795 697 900 874,,7.72762,7.7288,487,,
64,473,mix-zero-s5,mix,zero,5,0,0 0 0 0 0 0 0 0,,7.72986,7.7336,488,,
64,473,read-random-s6,read,random,6,0,960 753 200 464 779 862 418 152,,8.0,8.0032,496,,
64,473,write-random-s6,write,random,6,0,960 753 200 464 779 862 418 152,,8.0,8.0,473,,
64,473,mix-random-s6,mix,random,6,0,960 753 200 464 779 862 418 152,,7.72991,7.7302,491,,
64,473,mix-zero-s6,mix,zero,6,0,0 0 0 0 0 0 0 0,,7.73047,7.734,493,,
64,473,read-random-s7,read,random,7,0,946 288 361 782 314 163 467 774,,8.0,8.0032,496,,
64,473,write-random-s7,write,random,7,0,946 288 361 782 314 163 467 774,,8.0,8.0,473,,
64,473,mix-random-s7,mix,random,7,0,946 288 361 782 314 163 467 774,,7.7282,7.7304,488,,
64,473,mix-zero-s7,mix,zero,7,0,0 0 0 0 0 0 0 0,,7.73151,7.7308,489,,
64,473,read-random-s8,read,random,8,0,704 303 7 318 654 997 578 886,,8.0,8.0032,496,,
64,473,write-random-s8,write,random,8,0,704 303 7 318 654 997 578 886,,8.0,8.0,473,,
64,473,mix-random-s8,mix,random,8,0,704 303 7 318 654 997 578 886,,7.72778,7.7288,490,,
64,473,mix-zero-s8,mix,zero,8,0,0 0 0 0 0 0 0 0,,7.72934,7.7274,492,,
64,473,read-random-s9,read,random,9,0,690 766 422 992 191 24 563 232,,8.0,8.0032,496,,
64,473,write-random-s9,write,random,9,0,690 766 422 992 191 24 563 232,,8.0,8.0,473,,
64,473,mix-random-s9,mix,random,9,0,690 766 422 992 191 24 563 232,,7.73023,7.7308,489,,
64,473,mix-zero-s9,mix,zero,9,0,0 0 0 0 0 0 0 0,,7.73267,7.7342,490,,
64,473,read-random-s10,read,random,10,0,704 589 849 502 175 511 21 794,,8.0,8.0032,496,,
64,473,write-random-s10,write,random,10,0,704 589 849 502 175 511 21 794,,8.0,8.0,473,,
64,473,mix-random-s10,mix,random,10,0,704 589 849 502 175 511 21 794,,7.73122,7.7326,491,,
64,473,mix-zero-s10,mix,zero,10,0,0 0 0 0 0 0 0 0,,7.72841,7.7284,489,,
64,473,read-random-s11,read,random,11,0,690 412 752 808 670 514 100 132,,8.0,8.0008,496,,
64,473,write-random-s11,write,random,11,0,690 412 752 808 670 514 100 132,,8.0,8.0,473,,
64,473,mix-random-s11,mix,random,11,0,690 412 752 808 670 514 100 132,,7.72917,7.7296,489,,
64,473,mix-zero-s11,mix,zero,11,0,0 0 0 0 0 0 0 0,,7.73069,7.732,489,,
64,473,read-random-s12,read,random,12,0,682 301 342 216 539 173 119 639,,8.0,8.0032,496,,
64,473,write-random-s12,write,random,12,0,682 301 342 216 539 173 119 639,,8.0,8.0,473,,
64,473,mix-random-s12,mix,random,12,0,682 301 342 216 539 173 119 639,,7.73226,7.7316,488,,
64,473,mix-zero-s12,mix,zero,12,0,0 0 0 0 0 0 0 0,,7.73389,7.7338,490,,
64,473,read-random-s13,read,random,13,0,728 764 247 518 42 848 6 481,,8.0,8.0,496,,
64,473,write-random-s13,write,random,13,0,728 764 247 518 42 848 6 481,,8.0,8.0,473,,
64,473,mix-random-s13,mix,random,13,0,728 764 247 518 42 848 6 481,,7.73086,7.7298,489,,
64,473,mix-zero-s13,mix,zero,13,0,0 0 0 0 0 0 0 0,,7.72744,7.7276,488,,
64,473,read-random-s14,read,random,14,0,682 591 512 16 58 695 544 531,,8.0,8.0016,496,,
64,473,write-random-s14,write,random,14,0,682 591 512 16 58 695 544 531,,8.0,8.0,473,,
64,473,mix-random-s14,mix,random,14,0,682 591 512 16 58 695 544 531,,7.72962,7.729,487,,
64,473,mix-zero-s14,mix,zero,14,0,0 0 0 0 0 0 0 0,,7.72966,7.7318,488,,
64,473,read-random-s15,read,random,15,0,728 414 929 718 523 330 593 397,,8.0,8.0024,496,,
64,473,write-random-s15,write,random,15,0,728 414 929 718 523 330 593 397,,8.0,8.0,473,,
64,473,mix-random-s15,mix,random,15,0,728 414 929 718 523 330 593 397,,7.73159,7.734,489,,
64,473,mix-zero-s15,mix,zero,15,0,0 0 0 0 0 0 0 0,,7.73238,7.735,487,,
64,473,read-random-s16,read,random,16,0,456 86 675 572 354 727 317 534,,8.0,8.0024,496,,
64,473,write-random-s16,write,random,16,0,456 86 675 572 354 727 317 534,,8.0,8.0,473,,
64,473,mix-random-s16,mix,random,16,0,456 86 675 572 354 727 317 534,,7.7286,7.7308,490,,
64,473,mix-zero-s16,mix,zero,16,0,0 0 0 0 0 0 0 0,,7.73028,7.7312,490,,
64,473,read-random-s17,read,random,17,0,442 903 770 226 851 298 332 392,,8.0,8.0024,496,,
64,473,write-random-s17,write,random,17,0,442 903 770 226 851 298 332 392,,8.0,8.0,473,,
64,473,mix-random-s17,mix,random,17,0,442 903 770 226 851 298 332 392,,7.7335,7.7346,492,,
64,473,mix-zero-s17,mix,zero,17,0,0 0 0 0 0 0 0 0,,7.72728,7.7312,489,,
64,473,read-random-s18,read,random,18,0,456 820 501 756 835 205 874 634,,8.0,8.0024,496,,
64,473,write-random-s18,write,random,18,0,456 820 501 756 835 205 874 634,,8.0,8.0,473,,
64,473,mix-random-s18,mix,random,18,0,456 820 501 756 835 205 874 634,,7.72783,7.7316,490,,
64,473,mix-zero-s18,mix,zero,18,0,0 0 0 0 0 0 0 0,,7.73341,7.7398,487,,
64,473,read-random-s19,read,random,19,0,442 229 84 42 370 816 795 484,,8.0,8.0024,496,,
64,473,write-random-s19,write,random,19,0,442 229 84 42 370 816 795 484,,8.0,8.0,473,,
64,473,mix-random-s19,mix,random,19,0,442 229 84 42 370 816 795 484,,7.72884,7.73,489,,
64,473,mix-zero-s19,mix,zero,19,0,0 0 0 0 0 0 0 0,,7.73269,7.733,490,,
64,473,read-random-s20,read,random,20,0,418 84 1010 986 503 415 776 799,,8.0,8.0024,496,,
64,473,write-random-s20,write,random,20,0,418 84 1010 986 503 415 776 799,,8.0,8.0,473,,
64,473,mix-random-s20,mix,random,20,0,418 84 1010 986 503 415 776 799,,7.73421,7.7344,489,,
64,473,mix-zero-s20,mix,zero,20,0,0 0 0 0 0 0 0 0,,7.73439,7.7374,488,,
64,473,read-random-s21,read,random,21,0,464 901 595 260 966 610 889 129,,8.0,8.0032,496,,
64,473,write-random-s21,write,random,21,0,464 901 595 260 966 610 889 129,,8.0,8.0,473,,
64,473,mix-random-s21,mix,random,21,0,464 901 595 260 966 610 889 129,,7.72755,7.7278,488,,
64,473,mix-zero-s21,mix,zero,21,0,0 0 0 0 0 0 0 0,,7.73491,7.7316,490,,
64,473,read-random-s22,read,random,22,0,418 822 164 786 982 901 351 883,,8.0,8.0032,496,,
64,473,write-random-s22,write,random,22,0,418 822 164 786 982 901 351 883,,8.0,8.0,473,,
64,473,mix-random-s22,mix,random,22,0,418 822 164 786 982 901 351 883,,7.72848,7.73,488,,
64,473,mix-zero-s22,mix,zero,22,0,0 0 0 0 0 0 0 0,,7.73135,7.7312,488,,
64,473,read-random-s23,read,random,23,0,464 231 261 460 487 120 302 237,,8.0,8.0024,496,,
64,473,write-random-s23,write,random,23,0,464 231 261 460 487 120 302 237,,8.00002,8.0024,473,,
64,473,mix-random-s23,mix,random,23,0,464 231 261 460 487 120 302 237,,7.72913,7.7292,490,,
64,473,mix-zero-s23,mix,zero,23,0,0 0 0 0 0 0 0 0,,7.72667,7.7264,491,,
64,473,read-random-s24,read,random,24,0,162 232 107 1020 595 830 703 157,,8.0,8.0024,496,,
64,473,write-random-s24,write,random,24,0,162 232 107 1020 595 830 703 157,,8.0,8.0,473,,
64,473,mix-random-s24,mix,random,24,0,162 232 107 1020 595 830 703 157,,7.73574,7.74,497,,
64,473,mix-zero-s24,mix,zero,24,0,0 0 0 0 0 0 0 0,,7.73122,7.7364,488,,
64,473,write-lanes00122020-s1,write,lanes:00122020,1,0,0 0 1 2 2 0 2 0,,8.0,8.0,473,,
64,473,write-lanes11232201-s1,write,lanes:11232201,1,0,1 1 2 3 2 2 0 1,,8.0,8.0,473,,
64,473,write-lanes23002312-s1,write,lanes:23002312,1,0,2 3 0 0 2 3 1 2,,8.0,8.0,473,,
64,473,write-lanes32020101-s1,write,lanes:32020101,1,0,3 2 0 2 0 1 0 1,,8.00139,8.0048,473,,8.0
64,473,read-random-s1-t200,read,random,1,200,984 576 878 544 910 497 433 611,118 66 159 193 22 93 83 112,7.9998,8.0128,496,,
64,473,write-random-s1-t200,write,random,1,200,984 576 878 544 910 497 433 611,118 66 159 193 22 93 83 112,8.0,8.0024,473,,
64,473,mix-random-s1-t200,mix,random,1,200,984 576 878 544 910 497 433 611,118 66 159 193 22 93 83 112,7.73273,7.7324,489,,
64,473,read-random-s2-t200,read,random,2,200,938 755 409 54 926 22 919 401,80 138 19 199 75 65 83 95,7.99983,8.0032,496,,
64,473,write-random-s2-t200,write,random,2,200,938 755 409 54 926 22 919 401,80 138 19 199 75 65 83 95,8.0,8.0,473,,
64,473,mix-random-s2-t200,mix,random,2,200,938 755 409 54 926 22 919 401,80 138 19 199 75 65 83 95,7.73278,7.7332,487,,
64,473,read-random-s3-t200,read,random,3,200,984 290 56 744 431 1003 998 527,32 160 88 12 83 84 82 80,7.9998,8.0256,496,,
64,473,write-random-s3-t200,write,random,3,200,984 290 56 744 431 1003 998 527,32 160 88 12 83 84 82 80,8.0,8.0008,473,,
64,473,mix-random-s3-t200,mix,random,3,200,984 290 56 744 431 1003 998 527,32 160 88 12 83 84 82 80,7.73689,7.7408,493,,
64,473,read-random-s4-t200,read,random,4,200,960 403 926 280 298 324 1013 244,171 166 149 118 64 141 131 21,7.99983,8.0024,496,,
64,473,write-random-s4-t200,write,random,4,200,960 403 926 280 298 324 1013 244,171 166 149 118 64 141 131 21,8.00001,8.0048,473,,
64,473,mix-random-s4-t200,mix,random,4,200,960 403 926 280 298 324 1013 244,171 166 149 118 64 141 131 21,7.73474,7.7364,492,,
64,473,read-random-s5-t200,read,random,5,200,946 578 575 966 795 697 900 874,135 115 141 119 176 19 19 168,7.99974,8.0256,496,,
64,473,write-random-s5-t200,write,random,5,200,946 578 575 966 795 697 900 874,135 115 141 119 176 19 19 168,8.00002,8.0032,473,,
64,473,mix-random-s5-t200,mix,random,5,200,946 578 575 966 795 697 900 874,135 115 141 119 176 19 19 168,7.73842,7.7386,489,,
64,473,read-random-s6-t200,read,random,6,200,960 753 200 464 779 862 418 152,40 7 147 130 7 76 35 22,7.99979,8.0048,496,,
64,473,write-random-s6-t200,write,random,6,200,960 753 200 464 779 862 418 152,40 7 147 130 7 76 35 22,8.00001,8.0056,473,,
64,473,mix-random-s6-t200,mix,random,6,200,960 753 200 464 779 862 418 152,40 7 147 130 7 76 35 22,7.73151,7.738,488,,
64,473,read-random-s7-t200,read,random,7,200,946 288 361 782 314 163 467 774,158 116 59 112 117 118 160 135,7.9999,8.0056,496,,
64,473,write-random-s7-t200,write,random,7,200,946 288 361 782 314 163 467 774,158 116 59 112 117 118 160 135,8.00001,8.0014,473,,
64,473,mix-random-s7-t200,mix,random,7,200,946 288 361 782 314 163 467 774,158 116 59 112 117 118 160 135,7.7302,7.7328,489,,
64,473,read-random-s8-t200,read,random,8,200,704 303 7 318 654 997 578 886,148 46 2 195 162 43 182 112,7.99971,8.0344,496,,
64,473,write-random-s8-t200,write,random,8,200,704 303 7 318 654 997 578 886,148 46 2 195 162 43 182 112,8.00002,8.0056,473,,
64,473,mix-random-s8-t200,mix,random,8,200,704 303 7 318 654 997 578 886,148 46 2 195 162 43 182 112,7.7415,7.742,490,,
64,474,read-zero-s1,read,zero,1,0,0 0 0 0 0 0 0 0,,8.0,8.0,496,,
64,474,read-split1-s1,read,split1,1,0,0 1 0 1 0 1 0 1,,8.0,8.0016,496,,
64,474,read-split2-s1,read,split2,1,0,0 2 0 2 0 2 0 2,,8.0,8.0032,496,,
64,474,read-host-s1,read,host,1,0,0 1 2 3 4 5 6 7,,8.0,8.0024,496,,
64,474,write-zero-s1,write,zero,1,0,0 0 0 0 0 0 0 0,,8.0,8.0,474,,
64,474,write-split1-s1,write,split1,1,0,0 1 0 1 0 1 0 1,,8.00015,8.0048,474,,
64,474,write-split2-s1,write,split2,1,0,0 2 0 2 0 2 0 2,,8.0,8.0,474,,
64,474,write-host-s1,write,host,1,0,0 1 2 3 4 5 6 7,,8.00071,8.004,474,,8.00001
64,474,mix-zero-s1,mix,zero,1,0,0 0 0 0 0 0 0 0,,7.74485,7.7444,492,,
64,474,read-random-s1,read,random,1,0,984 576 878 544 910 497 433 611,,8.0,8.0024,496,,
64,474,write-random-s1,write,random,1,0,984 576 878 544 910 497 433 611,,8.00001,8.0016,474,,
64,474,mix-random-s1,mix,random,1,0,984 576 878 544 910 497 433 611,,7.74484,7.744,490,,
64,474,read-random-s2,read,random,2,0,938 755 409 54 926 22 919 401,,8.0,8.0024,496,,
64,474,write-random-s2,write,random,2,0,938 755 409 54 926 22 919 401,,8.0,8.0,474,,
64,474,mix-random-s2,mix,random,2,0,938 755 409 54 926 22 919 401,,7.74471,7.7466,491,,
64,474,mix-zero-s2,mix,zero,2,0,0 0 0 0 0 0 0 0,,7.74288,7.7452,492,,
64,474,read-random-s3,read,random,3,0,984 290 56 744 431 1003 998 527,,8.0,8.0032,496,,
64,474,write-random-s3,write,random,3,0,984 290 56 744 431 1003 998 527,,8.0,8.0,474,,
64,474,mix-random-s3,mix,random,3,0,984 290 56 744 431 1003 998 527,,7.74525,7.746,489,,
64,474,mix-zero-s3,mix,zero,3,0,0 0 0 0 0 0 0 0,,7.74714,7.7484,491,,
64,474,read-random-s4,read,random,4,0,960 403 926 280 298 324 1013 244,,8.0,8.0024,496,,
64,474,write-random-s4,write,random,4,0,960 403 926 280 298 324 1013 244,,8.0,8.0,474,,
64,474,mix-random-s4,mix,random,4,0,960 403 926 280 298 324 1013 244,,7.74211,7.7464,494,,
64,474,mix-zero-s4,mix,zero,4,0,0 0 0 0 0 0 0 0,,7.7467,7.7472,489,,
64,474,read-random-s5,read,random,5,0,946 578 575 966 795 697 900 874,,8.0,8.0032,496,,
64,474,write-random-s5,write,random,5,0,946 578 575 966 795 697 900 874,,8.0,8.0,474,,
64,474,mix-random-s5,mix,random,5,0,946 578 575 966 795 697 900 874,,7.74454,7.745,498,,
64,474,mix-zero-s5,mix,zero,5,0,0 0 0 0 0 0 0 0,,7.7433,7.7434,492,,
64,474,read-random-s6,read,random,6,0,960 753 200 464 779 862 418 152,,8.0,8.0032,496,,
64,474,write-random-s6,write,random,6,0,960 753 200 464 779 862 418 152,,8.0,8.0,474,,
64,474,mix-random-s6,mix,random,6,0,960 753 200 464 779 862 418 152,,7.74898,7.7492,490,,
64,474,mix-zero-s6,mix,zero,6,0,0 0 0 0 0 0 0 0,,7.74873,7.751,491,,
64,474,read-random-s7,read,random,7,0,946 288 361 782 314 163 467 774,,8.0,8.0032,496,,
64,474,write-random-s7,write,random,7,0,946 288 361 782 314 163 467 774,,8.0,8.0,474,,
64,474,mix-random-s7,mix,random,7,0,946 288 361 782 314 163 467 774,,7.74229,7.7474,491,,
64,474,mix-zero-s7,mix,zero,7,0,0 0 0 0 0 0 0 0,,7.74518,7.7478,487,,
64,474,read-random-s8,read,random,8,0,704 303 7 318 654 997 578 886,,8.0,8.0032,496,,
64,474,write-random-s8,write,random,8,0,704 303 7 318 654 997 578 886,,8.0,8.0,474,,
64,474,mix-random-s8,mix,random,8,0,704 303 7 318 654 997 578 886,,7.74636,7.7468,488,,
64,474,mix-zero-s8,mix,zero,8,0,0 0 0 0 0 0 0 0,,7.7476,7.748,492,,
64,474,read-random-s9,read,random,9,0,690 766 422 992 191 24 563 232,,8.0,8.0032,496,,
64,474,write-random-s9,write,random,9,0,690 766 422 992 191 24 563 232,,8.0,8.0,474,,
64,474,mix-random-s9,mix,random,9,0,690 766 422 992 191 24 563 232,,7.74284,7.742,490,,
64,474,mix-zero-s9,mix,zero,9,0,0 0 0 0 0 0 0 0,,7.74712,7.7484,491,,
64,474,read-random-s10,read,random,10,0,704 589 849 502 175 511 21 794,,8.0,8.0032,496,,
64,474,write-random-s10,write,random,10,0,704 589 849 502 175 511 21 794,,8.0,8.0,474,,
64,474,mix-random-s10,mix,random,10,0,704 589 849 502 175 511 21 794,,7.74582,7.7474,490,,
64,474,mix-zero-s10,mix,zero,10,0,0 0 0 0 0 0 0 0,,7.74725,7.7456,492,,
64,474,read-random-s11,read,random,11,0,690 412 752 808 670 514 100 132,,8.0,8.0008,496,,
64,474,write-random-s11,write,random,11,0,690 412 752 808 670 514 100 132,,8.0,8.0,474,,
64,474,mix-random-s11,mix,random,11,0,690 412 752 808 670 514 100 132,,7.74699,7.7498,491,,
64,474,mix-zero-s11,mix,zero,11,0,0 0 0 0 0 0 0 0,,7.74093,7.7422,490,,
64,474,read-random-s12,read,random,12,0,682 301 342 216 539 173 119 639,,8.0,8.0032,496,,
64,474,write-random-s12,write,random,12,0,682 301 342 216 539 173 119 639,,8.0,8.0,474,,
64,474,mix-random-s12,mix,random,12,0,682 301 342 216 539 173 119 639,,7.74125,7.7398,488,,
64,474,mix-zero-s12,mix,zero,12,0,0 0 0 0 0 0 0 0,,7.74276,7.746,492,,
64,474,read-random-s13,read,random,13,0,728 764 247 518 42 848 6 481,,8.0,8.0,496,,
64,474,write-random-s13,write,random,13,0,728 764 247 518 42 848 6 481,,8.0,8.0,474,,
64,474,mix-random-s13,mix,random,13,0,728 764 247 518 42 848 6 481,,7.74472,7.7442,489,,
64,474,mix-zero-s13,mix,zero,13,0,0 0 0 0 0 0 0 0,,7.74565,7.7458,492,,
64,474,read-random-s14,read,random,14,0,682 591 512 16 58 695 544 531,,8.0,8.0016,496,,
64,474,write-random-s14,write,random,14,0,682 591 512 16 58 695 544 531,,8.00296,8.0032,474,,8.0
64,474,mix-random-s14,mix,random,14,0,682 591 512 16 58 695 544 531,,7.74493,7.7452,490,,
64,474,mix-zero-s14,mix,zero,14,0,0 0 0 0 0 0 0 0,,7.74509,7.7476,493,,
64,474,read-random-s15,read,random,15,0,728 414 929 718 523 330 593 397,,8.0,8.0024,496,,
64,474,write-random-s15,write,random,15,0,728 414 929 718 523 330 593 397,,8.0,8.0,474,,
64,474,mix-random-s15,mix,random,15,0,728 414 929 718 523 330 593 397,,7.74221,7.744,492,,
64,474,mix-zero-s15,mix,zero,15,0,0 0 0 0 0 0 0 0,,7.74532,7.749,489,,
64,474,read-random-s16,read,random,16,0,456 86 675 572 354 727 317 534,,8.0,8.0024,496,,
64,474,write-random-s16,write,random,16,0,456 86 675 572 354 727 317 534,,8.0,8.0,474,,
64,474,mix-random-s16,mix,random,16,0,456 86 675 572 354 727 317 534,,7.74066,7.7426,490,,
64,474,mix-zero-s16,mix,zero,16,0,0 0 0 0 0 0 0 0,,7.74217,7.7448,487,,
64,474,read-random-s17,read,random,17,0,442 903 770 226 851 298 332 392,,8.0,8.0024,496,,
64,474,write-random-s17,write,random,17,0,442 903 770 226 851 298 332 392,,8.0,8.0,474,,
64,474,mix-random-s17,mix,random,17,0,442 903 770 226 851 298 332 392,,7.7466,7.747,491,,
64,474,mix-zero-s17,mix,zero,17,0,0 0 0 0 0 0 0 0,,7.74768,7.7482,492,,
64,474,read-random-s18,read,random,18,0,456 820 501 756 835 205 874 634,,8.0,8.0024,496,,
64,474,write-random-s18,write,random,18,0,456 820 501 756 835 205 874 634,,8.0,8.0,474,,
64,474,mix-random-s18,mix,random,18,0,456 820 501 756 835 205 874 634,,7.74421,7.7504,493,,
64,474,mix-zero-s18,mix,zero,18,0,0 0 0 0 0 0 0 0,,7.74825,7.748,491,,
64,474,read-random-s19,read,random,19,0,442 229 84 42 370 816 795 484,,8.0,8.0024,496,,
64,474,write-random-s19,write,random,19,0,442 229 84 42 370 816 795 484,,8.0,8.0,474,,
64,474,mix-random-s19,mix,random,19,0,442 229 84 42 370 816 795 484,,7.74824,7.7494,491,,
64,474,mix-zero-s19,mix,zero,19,0,0 0 0 0 0 0 0 0,,7.74184,7.7452,493,,
64,474,read-random-s20,read,random,20,0,418 84 1010 986 503 415 776 799,,8.0,8.0024,496,,
64,474,write-random-s20,write,random,20,0,418 84 1010 986 503 415 776 799,,8.00001,8.0,474,,
64,474,mix-random-s20,mix,random,20,0,418 84 1010 986 503 415 776 799,,7.75008,7.7524,492,,
64,474,mix-zero-s20,mix,zero,20,0,0 0 0 0 0 0 0 0,,7.74607,7.7468,489,,
64,474,read-random-s21,read,random,21,0,464 901 595 260 966 610 889 129,,8.0,8.0032,496,,
64,474,write-random-s21,write,random,21,0,464 901 595 260 966 610 889 129,,8.0,8.0,474,,
64,474,mix-random-s21,mix,random,21,0,464 901 595 260 966 610 889 129,,7.74502,7.7434,491,,
64,474,mix-zero-s21,mix,zero,21,0,0 0 0 0 0 0 0 0,,7.75013,7.7506,493,,
64,474,read-random-s22,read,random,22,0,418 822 164 786 982 901 351 883,,8.0,8.0032,496,,
64,474,write-random-s22,write,random,22,0,418 822 164 786 982 901 351 883,,8.0,8.0,474,,
64,474,mix-random-s22,mix,random,22,0,418 822 164 786 982 901 351 883,,7.7436,7.7452,489,,
64,474,mix-zero-s22,mix,zero,22,0,0 0 0 0 0 0 0 0,,7.74788,7.7456,491,,
64,474,read-random-s23,read,random,23,0,464 231 261 460 487 120 302 237,,8.0,8.0024,496,,
64,474,write-random-s23,write,random,23,0,464 231 261 460 487 120 302 237,,8.00001,8.0008,474,,
64,474,mix-random-s23,mix,random,23,0,464 231 261 460 487 120 302 237,,7.74431,7.748,492,,
64,474,mix-zero-s23,mix,zero,23,0,0 0 0 0 0 0 0 0,,7.74556,7.7484,492,,
64,474,read-random-s24,read,random,24,0,162 232 107 1020 595 830 703 157,,8.0,8.0024,496,,
64,474,write-random-s24,write,random,24,0,162 232 107 1020 595 830 703 157,,8.0,8.0,474,,
64,474,mix-random-s24,mix,random,24,0,162 232 107 1020 595 830 703 157,,7.74479,7.7482,493,,
64,474,mix-zero-s24,mix,zero,24,0,0 0 0 0 0 0 0 0,,7.75067,7.7494,491,,
64,474,write-lanes00122020-s1,write,lanes:00122020,1,0,0 0 1 2 2 0 2 0,,8.0,8.0,474,,
64,474,write-lanes11232201-s1,write,lanes:11232201,1,0,1 1 2 3 2 2 0 1,,8.0,8.0,474,,
64,474,write-lanes23002312-s1,write,lanes:23002312,1,0,2 3 0 0 2 3 1 2,,8.00209,8.0032,474,,8.0
64,474,write-lanes32020101-s1,write,lanes:32020101,1,0,3 2 0 2 0 1 0 1,,8.00002,8.0048,474,,
64,474,read-random-s1-t200,read,random,1,200,984 576 878 544 910 497 433 611,118 66 159 193 22 93 83 112,7.9998,8.0128,496,,
64,474,write-random-s1-t200,write,random,1,200,984 576 878 544 910 497 433 611,118 66 159 193 22 93 83 112,8.0,8.0024,474,,
64,474,mix-random-s1-t200,mix,random,1,200,984 576 878 544 910 497 433 611,118 66 159 193 22 93 83 112,7.75085,7.7526,493,,
64,474,read-random-s2-t200,read,random,2,200,938 755 409 54 926 22 919 401,80 138 19 199 75 65 83 95,7.99982,8.0032,496,,
64,474,write-random-s2-t200,write,random,2,200,938 755 409 54 926 22 919 401,80 138 19 199 75 65 83 95,8.0,8.0,474,,
64,474,mix-random-s2-t200,mix,random,2,200,938 755 409 54 926 22 919 401,80 138 19 199 75 65 83 95,7.74639,7.7506,490,,
64,474,read-random-s3-t200,read,random,3,200,984 290 56 744 431 1003 998 527,32 160 88 12 83 84 82 80,7.9998,8.0256,496,,
64,474,write-random-s3-t200,write,random,3,200,984 290 56 744 431 1003 998 527,32 160 88 12 83 84 82 80,8.0,8.0008,474,,
64,474,mix-random-s3-t200,mix,random,3,200,984 290 56 744 431 1003 998 527,32 160 88 12 83 84 82 80,7.75173,7.7558,489,,
64,474,read-random-s4-t200,read,random,4,200,960 403 926 280 298 324 1013 244,171 166 149 118 64 141 131 21,7.99983,8.0024,496,,
64,474,write-random-s4-t200,write,random,4,200,960 403 926 280 298 324 1013 244,171 166 149 118 64 141 131 21,8.00001,8.0048,474,,
64,474,mix-random-s4-t200,mix,random,4,200,960 403 926 280 298 324 1013 244,171 166 149 118 64 141 131 21,7.74795,7.7494,492,,
64,474,read-random-s5-t200,read,random,5,200,946 578 575 966 795 697 900 874,135 115 141 119 176 19 19 168,7.99975,8.0256,496,,
64,474,write-random-s5-t200,write,random,5,200,946 578 575 966 795 697 900 874,135 115 141 119 176 19 19 168,8.00002,8.0032,474,,
64,474,mix-random-s5-t200,mix,random,5,200,946 578 575 966 795 697 900 874,135 115 141 119 176 19 19 168,7.75432,7.7522,491,,
64,474,read-random-s6-t200,read,random,6,200,960 753 200 464 779 862 418 152,40 7 147 130 7 76 35 22,7.99979,8.004,496,,
64,474,write-random-s6-t200,write,random,6,200,960 753 200 464 779 862 418 152,40 7 147 130 7 76 35 22,8.00001,8.0056,474,,
64,474,mix-random-s6-t200,mix,random,6,200,960 753 200 464 779 862 418 152,40 7 147 130 7 76 35 22,7.74928,7.7514,493,,
64,474,read-random-s7-t200,read,random,7,200,946 288 361 782 314 163 467 774,158 116 59 112 117 118 160 135,7.99989,8.0056,496,,
64,474,write-random-s7-t200,write,random,7,200,946 288 361 782 314 163 467 774,158 116 59 112 117 118 160 135,8.00001,8.0012,474,,
64,474,mix-random-s7-t200,mix,random,7,200,946 288 361 782 314 163 467 774,158 116 59 112 117 118 160 135,7.74666,7.7534,489,,
64,474,read-random-s8-t200,read,random,8,200,704 303 7 318 654 997 578 886,148 46 2 195 162 43 182 112,7.99971,8.0344,496,,
64,474,write-random-s8-t200,write,random,8,200,704 303 7 318 654 997 578 886,148 46 2 195 162 43 182 112,8.00002,8.0056,474,,
64,474,mix-random-s8-t200,mix,random,8,200,704 303 7 318 654 997 578 886,148 46 2 195 162 43 182 112,7.75492,7.7548,493,,
