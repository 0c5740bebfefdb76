entries,round_trip,case,op,start,seed,first_lines,interval,window_interval,problem
48,348,read-zero-s1,read,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
48,348,read-split1-s1,read,split1,1,0 1 0 1 0 1 0 1,8.0,8.0,
48,348,read-split2-s1,read,split2,1,0 2 0 2 0 2 0 2,8.0,8.0,
48,348,read-host-s1,read,host,1,0 1 2 3 4 5 6 7,8.0,8.0,
48,348,write-zero-s1,write,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
48,348,write-split1-s1,write,split1,1,0 1 0 1 0 1 0 1,8.00016,8.0,
48,348,write-split2-s1,write,split2,1,0 2 0 2 0 2 0 2,8.0,8.0,
48,348,write-host-s1,write,host,1,0 1 2 3 4 5 6 7,8.0,8.0,
48,348,mix-zero-s1,mix,zero,1,0 0 0 0 0 0 0 0,7.69674,7.6966,
48,348,read-random-s1,read,random,1,984 576 878 544 910 497 433 611,8.0,8.0,
48,348,write-random-s1,write,random,1,984 576 878 544 910 497 433 611,8.0,8.0,
48,348,mix-random-s1,mix,random,1,984 576 878 544 910 497 433 611,7.70464,7.704,
48,348,read-random-s2,read,random,2,938 755 409 54 926 22 919 401,8.0,8.0,
48,348,write-random-s2,write,random,2,938 755 409 54 926 22 919 401,8.0,8.0,
48,348,mix-random-s2,mix,random,2,938 755 409 54 926 22 919 401,7.70349,7.7004,
48,348,mix-zero-s2,mix,zero,2,0 0 0 0 0 0 0 0,7.70086,7.702,
48,348,read-random-s3,read,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
48,348,write-random-s3,write,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
48,348,mix-random-s3,mix,random,3,984 290 56 744 431 1003 998 527,7.70264,7.7042,
48,348,mix-zero-s3,mix,zero,3,0 0 0 0 0 0 0 0,7.70176,7.7076,
48,348,read-random-s4,read,random,4,960 403 926 280 298 324 1013 244,8.0,8.0,
48,348,write-random-s4,write,random,4,960 403 926 280 298 324 1013 244,8.0,8.0,
48,348,mix-random-s4,mix,random,4,960 403 926 280 298 324 1013 244,7.6955,7.7014,
48,348,mix-zero-s4,mix,zero,4,0 0 0 0 0 0 0 0,7.70488,7.7066,
48,348,read-random-s5,read,random,5,946 578 575 966 795 697 900 874,8.0,8.0,
48,348,write-random-s5,write,random,5,946 578 575 966 795 697 900 874,8.0,8.0,
48,348,mix-random-s5,mix,random,5,946 578 575 966 795 697 900 874,7.6991,7.7018,
48,348,mix-zero-s5,mix,zero,5,0 0 0 0 0 0 0 0,7.70426,7.7092,
48,348,read-random-s6,read,random,6,960 753 200 464 779 862 418 152,8.0,8.0,
48,348,write-random-s6,write,random,6,960 753 200 464 779 862 418 152,8.0,8.0,
48,348,mix-random-s6,mix,random,6,960 753 200 464 779 862 418 152,7.70144,7.7036,
48,348,mix-zero-s6,mix,zero,6,0 0 0 0 0 0 0 0,7.70163,7.702,
48,348,read-random-s7,read,random,7,946 288 361 782 314 163 467 774,8.0,8.0,
48,348,write-random-s7,write,random,7,946 288 361 782 314 163 467 774,8.0,8.0,
48,348,mix-random-s7,mix,random,7,946 288 361 782 314 163 467 774,7.70073,7.7048,
48,348,mix-zero-s7,mix,zero,7,0 0 0 0 0 0 0 0,7.70034,7.7036,
48,348,read-random-s8,read,random,8,704 303 7 318 654 997 578 886,8.0,8.0,
48,348,write-random-s8,write,random,8,704 303 7 318 654 997 578 886,8.0,8.0,
48,348,mix-random-s8,mix,random,8,704 303 7 318 654 997 578 886,7.70284,7.7034,
48,348,mix-zero-s8,mix,zero,8,0 0 0 0 0 0 0 0,7.70614,7.7094,
48,348,read-random-s9,read,random,9,690 766 422 992 191 24 563 232,8.0,8.0,
48,348,write-random-s9,write,random,9,690 766 422 992 191 24 563 232,8.00003,8.0048,
48,348,mix-random-s9,mix,random,9,690 766 422 992 191 24 563 232,7.70344,7.7056,
48,348,mix-zero-s9,mix,zero,9,0 0 0 0 0 0 0 0,7.70259,7.7038,
48,348,read-random-s10,read,random,10,704 589 849 502 175 511 21 794,8.0,8.0,
48,348,write-random-s10,write,random,10,704 589 849 502 175 511 21 794,8.0,8.0,
48,348,mix-random-s10,mix,random,10,704 589 849 502 175 511 21 794,7.70039,7.702,
48,348,mix-zero-s10,mix,zero,10,0 0 0 0 0 0 0 0,7.70082,7.7094,
48,348,read-random-s11,read,random,11,690 412 752 808 670 514 100 132,8.0,8.0,
48,348,write-random-s11,write,random,11,690 412 752 808 670 514 100 132,8.0,8.0,
48,348,mix-random-s11,mix,random,11,690 412 752 808 670 514 100 132,7.706,7.7072,
48,348,mix-zero-s11,mix,zero,11,0 0 0 0 0 0 0 0,7.70767,7.7084,
48,348,read-random-s12,read,random,12,682 301 342 216 539 173 119 639,8.0,8.0,
48,348,write-random-s12,write,random,12,682 301 342 216 539 173 119 639,8.0,8.0,
48,348,mix-random-s12,mix,random,12,682 301 342 216 539 173 119 639,7.7023,7.7036,
48,348,mix-zero-s12,mix,zero,12,0 0 0 0 0 0 0 0,7.70173,7.7092,
48,348,read-random-s13,read,random,13,728 764 247 518 42 848 6 481,8.0,8.0,
48,348,write-random-s13,write,random,13,728 764 247 518 42 848 6 481,8.0,8.0,
48,348,mix-random-s13,mix,random,13,728 764 247 518 42 848 6 481,7.70405,7.7066,
48,348,mix-zero-s13,mix,zero,13,0 0 0 0 0 0 0 0,7.70692,7.7086,
48,348,read-random-s14,read,random,14,682 591 512 16 58 695 544 531,8.0,8.0,
48,348,write-random-s14,write,random,14,682 591 512 16 58 695 544 531,8.00001,8.0016,
48,348,mix-random-s14,mix,random,14,682 591 512 16 58 695 544 531,7.70125,7.7066,
48,348,mix-zero-s14,mix,zero,14,0 0 0 0 0 0 0 0,7.70019,7.7044,
48,348,read-random-s15,read,random,15,728 414 929 718 523 330 593 397,8.0,8.0,
48,348,write-random-s15,write,random,15,728 414 929 718 523 330 593 397,8.0,8.0,
48,348,mix-random-s15,mix,random,15,728 414 929 718 523 330 593 397,7.70427,7.7088,
48,348,mix-zero-s15,mix,zero,15,0 0 0 0 0 0 0 0,7.69992,7.703,
48,348,read-random-s16,read,random,16,456 86 675 572 354 727 317 534,8.0,8.0,
48,348,write-random-s16,write,random,16,456 86 675 572 354 727 317 534,8.0,8.0,
48,348,mix-random-s16,mix,random,16,456 86 675 572 354 727 317 534,7.69941,7.6996,
48,348,mix-zero-s16,mix,zero,16,0 0 0 0 0 0 0 0,7.7074,7.709,
64,476,read-zero-s1,read,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
64,476,read-split1-s1,read,split1,1,0 1 0 1 0 1 0 1,8.0,8.0016,
64,476,read-split2-s1,read,split2,1,0 2 0 2 0 2 0 2,8.0,8.0032,
64,476,read-host-s1,read,host,1,0 1 2 3 4 5 6 7,8.0,8.0024,
64,476,write-zero-s1,write,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
64,476,write-split1-s1,write,split1,1,0 1 0 1 0 1 0 1,8.00009,8.0042,
64,476,write-split2-s1,write,split2,1,0 2 0 2 0 2 0 2,8.0,8.0,
64,476,write-host-s1,write,host,1,0 1 2 3 4 5 6 7,8.0,8.0048,
64,476,mix-zero-s1,mix,zero,1,0 0 0 0 0 0 0 0,7.7782,7.7842,
64,476,read-random-s1,read,random,1,984 576 878 544 910 497 433 611,8.0,8.0024,
64,476,write-random-s1,write,random,1,984 576 878 544 910 497 433 611,8.0,8.0,
64,476,mix-random-s1,mix,random,1,984 576 878 544 910 497 433 611,7.77516,7.7796,
64,476,read-random-s2,read,random,2,938 755 409 54 926 22 919 401,8.0,8.0024,
64,476,write-random-s2,write,random,2,938 755 409 54 926 22 919 401,8.0,8.0,
64,476,mix-random-s2,mix,random,2,938 755 409 54 926 22 919 401,7.77656,7.7824,
64,476,mix-zero-s2,mix,zero,2,0 0 0 0 0 0 0 0,7.77437,7.7762,
64,476,read-random-s3,read,random,3,984 290 56 744 431 1003 998 527,8.0,8.0032,
64,476,write-random-s3,write,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
64,476,mix-random-s3,mix,random,3,984 290 56 744 431 1003 998 527,7.77182,7.776,
64,476,mix-zero-s3,mix,zero,3,0 0 0 0 0 0 0 0,7.77194,7.7754,
64,476,read-random-s4,read,random,4,960 403 926 280 298 324 1013 244,8.0,8.0024,
64,476,write-random-s4,write,random,4,960 403 926 280 298 324 1013 244,8.0,8.0016,
64,476,mix-random-s4,mix,random,4,960 403 926 280 298 324 1013 244,7.77785,7.7796,
64,476,mix-zero-s4,mix,zero,4,0 0 0 0 0 0 0 0,7.78013,7.7884,
64,476,read-random-s5,read,random,5,946 578 575 966 795 697 900 874,8.0,8.0032,
64,476,write-random-s5,write,random,5,946 578 575 966 795 697 900 874,8.0,8.0,
64,476,mix-random-s5,mix,random,5,946 578 575 966 795 697 900 874,7.77509,7.783,
64,476,mix-zero-s5,mix,zero,5,0 0 0 0 0 0 0 0,7.77489,7.78,
64,476,read-random-s6,read,random,6,960 753 200 464 779 862 418 152,8.0,8.0032,
64,476,write-random-s6,write,random,6,960 753 200 464 779 862 418 152,8.0,8.0,
64,476,mix-random-s6,mix,random,6,960 753 200 464 779 862 418 152,7.77686,7.7846,
64,476,mix-zero-s6,mix,zero,6,0 0 0 0 0 0 0 0,7.77551,7.7838,
64,476,read-random-s7,read,random,7,946 288 361 782 314 163 467 774,8.0,8.0032,
64,476,write-random-s7,write,random,7,946 288 361 782 314 163 467 774,8.0,8.0,
64,476,mix-random-s7,mix,random,7,946 288 361 782 314 163 467 774,7.7743,7.7796,
64,476,mix-zero-s7,mix,zero,7,0 0 0 0 0 0 0 0,7.77949,7.7824,
64,476,read-random-s8,read,random,8,704 303 7 318 654 997 578 886,8.0,8.0032,
64,476,write-random-s8,write,random,8,704 303 7 318 654 997 578 886,8.0,8.0,
64,476,mix-random-s8,mix,random,8,704 303 7 318 654 997 578 886,7.77473,7.78,
64,476,mix-zero-s8,mix,zero,8,0 0 0 0 0 0 0 0,7.77564,7.7826,
64,476,read-random-s9,read,random,9,690 766 422 992 191 24 563 232,8.0,8.0032,
64,476,write-random-s9,write,random,9,690 766 422 992 191 24 563 232,8.00005,8.0048,
64,476,mix-random-s9,mix,random,9,690 766 422 992 191 24 563 232,7.77758,7.7834,
64,476,mix-zero-s9,mix,zero,9,0 0 0 0 0 0 0 0,7.77544,7.7814,
64,476,read-random-s10,read,random,10,704 589 849 502 175 511 21 794,8.0,8.0032,
64,476,write-random-s10,write,random,10,704 589 849 502 175 511 21 794,8.0,8.0,
64,476,mix-random-s10,mix,random,10,704 589 849 502 175 511 21 794,7.77807,7.7826,
64,476,mix-zero-s10,mix,zero,10,0 0 0 0 0 0 0 0,7.77604,7.7798,
64,476,read-random-s11,read,random,11,690 412 752 808 670 514 100 132,8.0,8.0008,
64,476,write-random-s11,write,random,11,690 412 752 808 670 514 100 132,8.0,8.0,
64,476,mix-random-s11,mix,random,11,690 412 752 808 670 514 100 132,7.7855,7.7886,
64,476,mix-zero-s11,mix,zero,11,0 0 0 0 0 0 0 0,7.77405,7.7794,
64,476,read-random-s12,read,random,12,682 301 342 216 539 173 119 639,8.0,8.0032,
64,476,write-random-s12,write,random,12,682 301 342 216 539 173 119 639,8.0,8.0,
64,476,mix-random-s12,mix,random,12,682 301 342 216 539 173 119 639,7.77878,7.7842,
64,476,mix-zero-s12,mix,zero,12,0 0 0 0 0 0 0 0,7.77572,7.78,
64,476,read-random-s13,read,random,13,728 764 247 518 42 848 6 481,8.0,8.0,
64,476,write-random-s13,write,random,13,728 764 247 518 42 848 6 481,8.0,8.0,
64,476,mix-random-s13,mix,random,13,728 764 247 518 42 848 6 481,7.78018,7.7848,
64,476,mix-zero-s13,mix,zero,13,0 0 0 0 0 0 0 0,7.77741,7.7854,
64,476,read-random-s14,read,random,14,682 591 512 16 58 695 544 531,8.0,8.0016,
64,476,write-random-s14,write,random,14,682 591 512 16 58 695 544 531,8.00002,8.0008,
64,476,mix-random-s14,mix,random,14,682 591 512 16 58 695 544 531,7.77603,7.7788,
64,476,mix-zero-s14,mix,zero,14,0 0 0 0 0 0 0 0,7.77589,7.7808,
64,476,read-random-s15,read,random,15,728 414 929 718 523 330 593 397,8.0,8.0024,
64,476,write-random-s15,write,random,15,728 414 929 718 523 330 593 397,8.0,8.0,
64,476,mix-random-s15,mix,random,15,728 414 929 718 523 330 593 397,7.77609,7.784,
64,476,mix-zero-s15,mix,zero,15,0 0 0 0 0 0 0 0,7.77787,7.7852,
64,476,read-random-s16,read,random,16,456 86 675 572 354 727 317 534,8.0,8.0024,
64,476,write-random-s16,write,random,16,456 86 675 572 354 727 317 534,8.00001,8.0016,
64,476,mix-random-s16,mix,random,16,456 86 675 572 354 727 317 534,7.77601,7.7858,
64,476,mix-zero-s16,mix,zero,16,0 0 0 0 0 0 0 0,7.77596,7.7778,
