entries,round_trip,case,op,start,seed,first_lines,interval,window_interval,problem
48,350,read-zero-s1,read,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
48,350,read-split1-s1,read,split1,1,0 1 0 1 0 1 0 1,8.0,8.0,
48,350,read-split2-s1,read,split2,1,0 2 0 2 0 2 0 2,8.0,8.0,
48,350,read-host-s1,read,host,1,0 1 2 3 4 5 6 7,8.0,8.0,
48,350,write-zero-s1,write,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
48,350,write-split1-s1,write,split1,1,0 1 0 1 0 1 0 1,8.00039,8.0,
48,350,write-split2-s1,write,split2,1,0 2 0 2 0 2 0 2,8.0,8.0,
48,350,write-host-s1,write,host,1,0 1 2 3 4 5 6 7,8.00261,8.004,
48,350,mix-zero-s1,mix,zero,1,0 0 0 0 0 0 0 0,7.74004,7.7432,
48,350,read-random-s1,read,random,1,984 576 878 544 910 497 433 611,8.0,8.0,
48,350,write-random-s1,write,random,1,984 576 878 544 910 497 433 611,8.0,8.0,
48,350,mix-random-s1,mix,random,1,984 576 878 544 910 497 433 611,7.74677,7.7438,
48,350,read-random-s2,read,random,2,938 755 409 54 926 22 919 401,8.0,8.0,
48,350,write-random-s2,write,random,2,938 755 409 54 926 22 919 401,8.0,8.0,
48,350,mix-random-s2,mix,random,2,938 755 409 54 926 22 919 401,7.7402,7.744,
48,350,mix-zero-s2,mix,zero,2,0 0 0 0 0 0 0 0,7.74724,7.7442,
48,350,read-random-s3,read,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
48,350,write-random-s3,write,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
48,350,mix-random-s3,mix,random,3,984 290 56 744 431 1003 998 527,7.74412,7.749,
48,350,mix-zero-s3,mix,zero,3,0 0 0 0 0 0 0 0,7.7439,7.7462,
48,350,read-random-s4,read,random,4,960 403 926 280 298 324 1013 244,8.0,8.0,
48,350,write-random-s4,write,random,4,960 403 926 280 298 324 1013 244,8.0,8.0,
48,350,mix-random-s4,mix,random,4,960 403 926 280 298 324 1013 244,7.74135,7.7474,
48,350,mix-zero-s4,mix,zero,4,0 0 0 0 0 0 0 0,7.74755,7.7492,
48,350,read-random-s5,read,random,5,946 578 575 966 795 697 900 874,8.0,8.0,
48,350,write-random-s5,write,random,5,946 578 575 966 795 697 900 874,8.0,8.0,
48,350,mix-random-s5,mix,random,5,946 578 575 966 795 697 900 874,7.7446,7.751,
48,350,mix-zero-s5,mix,zero,5,0 0 0 0 0 0 0 0,7.74742,7.7528,
48,350,read-random-s6,read,random,6,960 753 200 464 779 862 418 152,8.0,8.0,
48,350,write-random-s6,write,random,6,960 753 200 464 779 862 418 152,8.0,8.0,
48,350,mix-random-s6,mix,random,6,960 753 200 464 779 862 418 152,7.74577,7.7438,
48,350,mix-zero-s6,mix,zero,6,0 0 0 0 0 0 0 0,7.74276,7.7424,
48,350,read-random-s7,read,random,7,946 288 361 782 314 163 467 774,8.0,8.0,
48,350,write-random-s7,write,random,7,946 288 361 782 314 163 467 774,8.0,8.0,
48,350,mix-random-s7,mix,random,7,946 288 361 782 314 163 467 774,7.74131,7.7442,
48,350,mix-zero-s7,mix,zero,7,0 0 0 0 0 0 0 0,7.73659,7.7358,
48,350,read-random-s8,read,random,8,704 303 7 318 654 997 578 886,8.0,8.0,
48,350,write-random-s8,write,random,8,704 303 7 318 654 997 578 886,8.00018,8.0,
48,350,mix-random-s8,mix,random,8,704 303 7 318 654 997 578 886,7.74203,7.7466,
48,350,mix-zero-s8,mix,zero,8,0 0 0 0 0 0 0 0,7.74262,7.7448,
48,350,read-random-s9,read,random,9,690 766 422 992 191 24 563 232,8.0,8.0,
48,350,write-random-s9,write,random,9,690 766 422 992 191 24 563 232,8.0,8.0,
48,350,mix-random-s9,mix,random,9,690 766 422 992 191 24 563 232,7.74236,7.7466,
48,350,mix-zero-s9,mix,zero,9,0 0 0 0 0 0 0 0,7.74438,7.7482,
48,350,read-random-s10,read,random,10,704 589 849 502 175 511 21 794,8.0,8.0,
48,350,write-random-s10,write,random,10,704 589 849 502 175 511 21 794,8.0,8.0,
48,350,mix-random-s10,mix,random,10,704 589 849 502 175 511 21 794,7.73989,7.743,
48,350,mix-zero-s10,mix,zero,10,0 0 0 0 0 0 0 0,7.74057,7.7448,
48,350,read-random-s11,read,random,11,690 412 752 808 670 514 100 132,8.0,8.0,
48,350,write-random-s11,write,random,11,690 412 752 808 670 514 100 132,8.0,8.0,
48,350,mix-random-s11,mix,random,11,690 412 752 808 670 514 100 132,7.74624,7.7516,
48,350,mix-zero-s11,mix,zero,11,0 0 0 0 0 0 0 0,7.74676,7.7468,
48,350,read-random-s12,read,random,12,682 301 342 216 539 173 119 639,8.0,8.0,
48,350,write-random-s12,write,random,12,682 301 342 216 539 173 119 639,8.0,8.0,
48,350,mix-random-s12,mix,random,12,682 301 342 216 539 173 119 639,7.74985,7.7496,
48,350,mix-zero-s12,mix,zero,12,0 0 0 0 0 0 0 0,7.74459,7.7472,
48,350,read-random-s13,read,random,13,728 764 247 518 42 848 6 481,8.0,8.0,
48,350,write-random-s13,write,random,13,728 764 247 518 42 848 6 481,8.0,8.0,
48,350,mix-random-s13,mix,random,13,728 764 247 518 42 848 6 481,7.75106,7.7532,
48,350,mix-zero-s13,mix,zero,13,0 0 0 0 0 0 0 0,7.74151,7.7424,
48,350,read-random-s14,read,random,14,682 591 512 16 58 695 544 531,8.0,8.0,
48,350,write-random-s14,write,random,14,682 591 512 16 58 695 544 531,8.00001,8.0048,
48,350,mix-random-s14,mix,random,14,682 591 512 16 58 695 544 531,7.7427,7.7502,
48,350,mix-zero-s14,mix,zero,14,0 0 0 0 0 0 0 0,7.74248,7.7428,
48,350,read-random-s15,read,random,15,728 414 929 718 523 330 593 397,8.0,8.0,
48,350,write-random-s15,write,random,15,728 414 929 718 523 330 593 397,8.00017,8.0,
48,350,mix-random-s15,mix,random,15,728 414 929 718 523 330 593 397,7.74113,7.7432,
48,350,mix-zero-s15,mix,zero,15,0 0 0 0 0 0 0 0,7.74131,7.7458,
48,350,read-random-s16,read,random,16,456 86 675 572 354 727 317 534,8.0,8.0,
48,350,write-random-s16,write,random,16,456 86 675 572 354 727 317 534,8.0,8.0,
48,350,mix-random-s16,mix,random,16,456 86 675 572 354 727 317 534,7.74563,7.7456,
48,350,mix-zero-s16,mix,zero,16,0 0 0 0 0 0 0 0,7.74523,7.7474,
64,478,read-zero-s1,read,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
64,478,read-split1-s1,read,split1,1,0 1 0 1 0 1 0 1,8.0,8.0016,
64,478,read-split2-s1,read,split2,1,0 2 0 2 0 2 0 2,8.0,8.0032,
64,478,read-host-s1,read,host,1,0 1 2 3 4 5 6 7,8.0,8.0024,
64,478,write-zero-s1,write,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
64,478,write-split1-s1,write,split1,1,0 1 0 1 0 1 0 1,8.00172,8.004,
64,478,write-split2-s1,write,split2,1,0 2 0 2 0 2 0 2,8.0,8.0024,
64,478,write-host-s1,write,host,1,0 1 2 3 4 5 6 7,8.00291,8.004,
64,478,mix-zero-s1,mix,zero,1,0 0 0 0 0 0 0 0,7.80811,7.812,
64,478,read-random-s1,read,random,1,984 576 878 544 910 497 433 611,8.0,8.0024,
64,478,write-random-s1,write,random,1,984 576 878 544 910 497 433 611,8.0,8.0,
64,478,mix-random-s1,mix,random,1,984 576 878 544 910 497 433 611,7.81143,7.8162,
64,478,read-random-s2,read,random,2,938 755 409 54 926 22 919 401,8.0,8.0024,
64,478,write-random-s2,write,random,2,938 755 409 54 926 22 919 401,8.0,8.0,
64,478,mix-random-s2,mix,random,2,938 755 409 54 926 22 919 401,7.80544,7.8096,
64,478,mix-zero-s2,mix,zero,2,0 0 0 0 0 0 0 0,7.80686,7.8076,
64,478,read-random-s3,read,random,3,984 290 56 744 431 1003 998 527,8.0,8.0032,
64,478,write-random-s3,write,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
64,478,mix-random-s3,mix,random,3,984 290 56 744 431 1003 998 527,7.80507,7.8084,
64,478,mix-zero-s3,mix,zero,3,0 0 0 0 0 0 0 0,7.80679,7.8132,
64,478,read-random-s4,read,random,4,960 403 926 280 298 324 1013 244,8.0,8.0024,
64,478,write-random-s4,write,random,4,960 403 926 280 298 324 1013 244,8.0,8.004,
64,478,mix-random-s4,mix,random,4,960 403 926 280 298 324 1013 244,7.80606,7.8114,
64,478,mix-zero-s4,mix,zero,4,0 0 0 0 0 0 0 0,7.80782,7.8138,
64,478,read-random-s5,read,random,5,946 578 575 966 795 697 900 874,8.0,8.0032,
64,478,write-random-s5,write,random,5,946 578 575 966 795 697 900 874,8.0,8.0032,
64,478,mix-random-s5,mix,random,5,946 578 575 966 795 697 900 874,7.80621,7.8134,
64,478,mix-zero-s5,mix,zero,5,0 0 0 0 0 0 0 0,7.80574,7.8092,
64,478,read-random-s6,read,random,6,960 753 200 464 779 862 418 152,8.0,8.0032,
64,478,write-random-s6,write,random,6,960 753 200 464 779 862 418 152,8.0,8.0,
64,478,mix-random-s6,mix,random,6,960 753 200 464 779 862 418 152,7.80643,7.8122,
64,478,mix-zero-s6,mix,zero,6,0 0 0 0 0 0 0 0,7.80729,7.8178,
64,478,read-random-s7,read,random,7,946 288 361 782 314 163 467 774,8.0,8.0032,
64,478,write-random-s7,write,random,7,946 288 361 782 314 163 467 774,8.0,8.0,
64,478,mix-random-s7,mix,random,7,946 288 361 782 314 163 467 774,7.80789,7.8138,
64,478,mix-zero-s7,mix,zero,7,0 0 0 0 0 0 0 0,7.80766,7.8166,
64,478,read-random-s8,read,random,8,704 303 7 318 654 997 578 886,8.0,8.0032,
64,478,write-random-s8,write,random,8,704 303 7 318 654 997 578 886,8.00013,8.0024,
64,478,mix-random-s8,mix,random,8,704 303 7 318 654 997 578 886,7.80686,7.8086,
64,478,mix-zero-s8,mix,zero,8,0 0 0 0 0 0 0 0,7.80982,7.8152,
64,478,read-random-s9,read,random,9,690 766 422 992 191 24 563 232,8.0,8.0032,
64,478,write-random-s9,write,random,9,690 766 422 992 191 24 563 232,8.0,8.0,
64,478,mix-random-s9,mix,random,9,690 766 422 992 191 24 563 232,7.80173,7.8108,
64,478,mix-zero-s9,mix,zero,9,0 0 0 0 0 0 0 0,7.80898,7.8152,
64,478,read-random-s10,read,random,10,704 589 849 502 175 511 21 794,8.0,8.0032,
64,478,write-random-s10,write,random,10,704 589 849 502 175 511 21 794,8.0,8.0,
64,478,mix-random-s10,mix,random,10,704 589 849 502 175 511 21 794,7.80607,7.8112,
64,478,mix-zero-s10,mix,zero,10,0 0 0 0 0 0 0 0,7.8057,7.812,
64,478,read-random-s11,read,random,11,690 412 752 808 670 514 100 132,8.0,8.0008,
64,478,write-random-s11,write,random,11,690 412 752 808 670 514 100 132,8.0,8.0,
64,478,mix-random-s11,mix,random,11,690 412 752 808 670 514 100 132,7.8095,7.8164,
64,478,mix-zero-s11,mix,zero,11,0 0 0 0 0 0 0 0,7.8059,7.8104,
64,478,read-random-s12,read,random,12,682 301 342 216 539 173 119 639,8.0,8.0032,
64,478,write-random-s12,write,random,12,682 301 342 216 539 173 119 639,8.0,8.0,
64,478,mix-random-s12,mix,random,12,682 301 342 216 539 173 119 639,7.80523,7.8098,
64,478,mix-zero-s12,mix,zero,12,0 0 0 0 0 0 0 0,7.80638,7.8124,
64,478,read-random-s13,read,random,13,728 764 247 518 42 848 6 481,8.0,8.0,
64,478,write-random-s13,write,random,13,728 764 247 518 42 848 6 481,8.0,8.0,
64,478,mix-random-s13,mix,random,13,728 764 247 518 42 848 6 481,7.80678,7.8128,
64,478,mix-zero-s13,mix,zero,13,0 0 0 0 0 0 0 0,7.80672,7.812,
64,478,read-random-s14,read,random,14,682 591 512 16 58 695 544 531,8.0,8.0016,
64,478,write-random-s14,write,random,14,682 591 512 16 58 695 544 531,8.00002,8.004,
64,478,mix-random-s14,mix,random,14,682 591 512 16 58 695 544 531,7.81023,7.8178,
64,478,mix-zero-s14,mix,zero,14,0 0 0 0 0 0 0 0,7.80635,7.8086,
64,478,read-random-s15,read,random,15,728 414 929 718 523 330 593 397,8.0,8.0024,
64,478,write-random-s15,write,random,15,728 414 929 718 523 330 593 397,8.00016,8.0024,
64,478,mix-random-s15,mix,random,15,728 414 929 718 523 330 593 397,7.80367,7.8106,
64,478,mix-zero-s15,mix,zero,15,0 0 0 0 0 0 0 0,7.80774,7.8142,
64,478,read-random-s16,read,random,16,456 86 675 572 354 727 317 534,8.0,8.0024,
64,478,write-random-s16,write,random,16,456 86 675 572 354 727 317 534,8.0,8.0,
64,478,mix-random-s16,mix,random,16,456 86 675 572 354 727 317 534,7.80788,7.811,
64,478,mix-zero-s16,mix,zero,16,0 0 0 0 0 0 0 0,7.80743,7.8096,
