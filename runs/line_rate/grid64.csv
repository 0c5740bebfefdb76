entries,round_trip,case,op,start,seed,first_lines,interval,window_interval,problem
64,456,read-zero-s1,read,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
64,456,read-split1-s1,read,split1,1,0 1 0 1 0 1 0 1,8.0,8.0016,
64,456,read-split2-s1,read,split2,1,0 2 0 2 0 2 0 2,8.0,8.0032,
64,456,read-host-s1,read,host,1,0 1 2 3 4 5 6 7,8.0,8.0024,
64,456,write-zero-s1,write,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
64,456,write-split1-s1,write,split1,1,0 1 0 1 0 1 0 1,8.0,8.0,
64,456,write-split2-s1,write,split2,1,0 2 0 2 0 2 0 2,8.0,8.0,
64,456,write-host-s1,write,host,1,0 1 2 3 4 5 6 7,8.0,8.0,
64,456,mix-zero-s1,mix,zero,1,0 0 0 0 0 0 0 0,7.4722,7.4728,
64,456,read-random-s1,read,random,1,984 576 878 544 910 497 433 611,8.0,8.0024,
64,456,write-random-s1,write,random,1,984 576 878 544 910 497 433 611,8.0,8.0,
64,456,mix-random-s1,mix,random,1,984 576 878 544 910 497 433 611,7.47568,7.4806,
64,456,read-random-s2,read,random,2,938 755 409 54 926 22 919 401,8.0,8.0024,
64,456,write-random-s2,write,random,2,938 755 409 54 926 22 919 401,8.0,8.0,
64,456,mix-random-s2,mix,random,2,938 755 409 54 926 22 919 401,7.47576,7.4768,
64,456,mix-zero-s2,mix,zero,2,0 0 0 0 0 0 0 0,7.47204,7.4708,
64,456,read-random-s3,read,random,3,984 290 56 744 431 1003 998 527,8.0,8.0032,
64,456,write-random-s3,write,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
64,456,mix-random-s3,mix,random,3,984 290 56 744 431 1003 998 527,7.47206,7.476,
64,456,mix-zero-s3,mix,zero,3,0 0 0 0 0 0 0 0,7.46939,7.4736,
64,456,read-random-s4,read,random,4,960 403 926 280 298 324 1013 244,8.0,8.0024,
64,456,write-random-s4,write,random,4,960 403 926 280 298 324 1013 244,8.0,8.0,
64,456,mix-random-s4,mix,random,4,960 403 926 280 298 324 1013 244,7.47116,7.4718,
64,456,mix-zero-s4,mix,zero,4,0 0 0 0 0 0 0 0,7.47383,7.4754,
64,456,read-random-s5,read,random,5,946 578 575 966 795 697 900 874,8.0,8.0032,
64,456,write-random-s5,write,random,5,946 578 575 966 795 697 900 874,8.0,8.0,
64,456,mix-random-s5,mix,random,5,946 578 575 966 795 697 900 874,7.46859,7.4714,
64,456,mix-zero-s5,mix,zero,5,0 0 0 0 0 0 0 0,7.4732,7.476,
64,456,read-random-s6,read,random,6,960 753 200 464 779 862 418 152,8.0,8.0032,
64,456,write-random-s6,write,random,6,960 753 200 464 779 862 418 152,8.0,8.0,
64,456,mix-random-s6,mix,random,6,960 753 200 464 779 862 418 152,7.47764,7.4814,
64,456,mix-zero-s6,mix,zero,6,0 0 0 0 0 0 0 0,7.4742,7.4782,
64,456,read-random-s7,read,random,7,946 288 361 782 314 163 467 774,8.0,8.0032,
64,456,write-random-s7,write,random,7,946 288 361 782 314 163 467 774,8.0,8.0,
64,456,mix-random-s7,mix,random,7,946 288 361 782 314 163 467 774,7.46797,7.4706,
64,456,mix-zero-s7,mix,zero,7,0 0 0 0 0 0 0 0,7.46618,7.4694,
64,456,read-random-s8,read,random,8,704 303 7 318 654 997 578 886,8.0,8.0032,
64,456,write-random-s8,write,random,8,704 303 7 318 654 997 578 886,8.0,8.0,
64,456,mix-random-s8,mix,random,8,704 303 7 318 654 997 578 886,7.47092,7.4724,
64,456,mix-zero-s8,mix,zero,8,0 0 0 0 0 0 0 0,7.47434,7.4794,
64,456,read-random-s9,read,random,9,690 766 422 992 191 24 563 232,8.0,8.0032,
64,456,write-random-s9,write,random,9,690 766 422 992 191 24 563 232,8.0,8.0,
64,456,mix-random-s9,mix,random,9,690 766 422 992 191 24 563 232,7.47345,7.4766,
64,456,mix-zero-s9,mix,zero,9,0 0 0 0 0 0 0 0,7.47041,7.4764,
64,456,read-random-s10,read,random,10,704 589 849 502 175 511 21 794,8.0,8.0032,
64,456,write-random-s10,write,random,10,704 589 849 502 175 511 21 794,8.0,8.0,
64,456,mix-random-s10,mix,random,10,704 589 849 502 175 511 21 794,7.47281,7.474,
64,456,mix-zero-s10,mix,zero,10,0 0 0 0 0 0 0 0,7.47003,7.473,
64,456,read-random-s11,read,random,11,690 412 752 808 670 514 100 132,8.0,8.0008,
64,456,write-random-s11,write,random,11,690 412 752 808 670 514 100 132,8.0,8.0,
64,456,mix-random-s11,mix,random,11,690 412 752 808 670 514 100 132,7.47601,7.4786,
64,456,mix-zero-s11,mix,zero,11,0 0 0 0 0 0 0 0,7.46974,7.477,
64,456,read-random-s12,read,random,12,682 301 342 216 539 173 119 639,8.0,8.0032,
64,456,write-random-s12,write,random,12,682 301 342 216 539 173 119 639,8.0,8.0,
64,456,mix-random-s12,mix,random,12,682 301 342 216 539 173 119 639,7.46942,7.4706,
64,456,mix-zero-s12,mix,zero,12,0 0 0 0 0 0 0 0,7.46571,7.4688,
64,456,read-random-s13,read,random,13,728 764 247 518 42 848 6 481,8.0,8.0,
64,456,write-random-s13,write,random,13,728 764 247 518 42 848 6 481,8.0,8.0,
64,456,mix-random-s13,mix,random,13,728 764 247 518 42 848 6 481,7.47286,7.4802,
64,456,mix-zero-s13,mix,zero,13,0 0 0 0 0 0 0 0,7.47291,7.4796,
64,456,read-random-s14,read,random,14,682 591 512 16 58 695 544 531,8.0,8.0016,
64,456,write-random-s14,write,random,14,682 591 512 16 58 695 544 531,8.0,8.0,
64,456,mix-random-s14,mix,random,14,682 591 512 16 58 695 544 531,7.46663,7.4712,
64,456,mix-zero-s14,mix,zero,14,0 0 0 0 0 0 0 0,7.47493,7.4734,
64,456,read-random-s15,read,random,15,728 414 929 718 523 330 593 397,8.0,8.0024,
64,456,write-random-s15,write,random,15,728 414 929 718 523 330 593 397,8.0,8.0,
64,456,mix-random-s15,mix,random,15,728 414 929 718 523 330 593 397,7.47488,7.4776,
64,456,mix-zero-s15,mix,zero,15,0 0 0 0 0 0 0 0,7.47396,7.4756,
64,456,read-random-s16,read,random,16,456 86 675 572 354 727 317 534,8.0,8.0024,
64,456,write-random-s16,write,random,16,456 86 675 572 354 727 317 534,8.0,8.0,
64,456,mix-random-s16,mix,random,16,456 86 675 572 354 727 317 534,7.47418,7.477,
64,456,mix-zero-s16,mix,zero,16,0 0 0 0 0 0 0 0,7.47273,7.4774,
64,464,read-zero-s1,read,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
64,464,read-split1-s1,read,split1,1,0 1 0 1 0 1 0 1,8.0,8.0016,
64,464,read-split2-s1,read,split2,1,0 2 0 2 0 2 0 2,8.0,8.0032,
64,464,read-host-s1,read,host,1,0 1 2 3 4 5 6 7,8.0,8.0024,
64,464,write-zero-s1,write,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
64,464,write-split1-s1,write,split1,1,0 1 0 1 0 1 0 1,8.0,8.0,
64,464,write-split2-s1,write,split2,1,0 2 0 2 0 2 0 2,8.0,8.0,
64,464,write-host-s1,write,host,1,0 1 2 3 4 5 6 7,8.0,8.0,
64,464,mix-zero-s1,mix,zero,1,0 0 0 0 0 0 0 0,7.59559,7.5934,
64,464,read-random-s1,read,random,1,984 576 878 544 910 497 433 611,8.0,8.0024,
64,464,write-random-s1,write,random,1,984 576 878 544 910 497 433 611,8.0,8.0,
64,464,mix-random-s1,mix,random,1,984 576 878 544 910 497 433 611,7.5945,7.5996,
64,464,read-random-s2,read,random,2,938 755 409 54 926 22 919 401,8.0,8.0024,
64,464,write-random-s2,write,random,2,938 755 409 54 926 22 919 401,8.0,8.0,
64,464,mix-random-s2,mix,random,2,938 755 409 54 926 22 919 401,7.59141,7.5978,
64,464,mix-zero-s2,mix,zero,2,0 0 0 0 0 0 0 0,7.59208,7.5936,
64,464,read-random-s3,read,random,3,984 290 56 744 431 1003 998 527,8.0,8.0032,
64,464,write-random-s3,write,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
64,464,mix-random-s3,mix,random,3,984 290 56 744 431 1003 998 527,7.5933,7.5982,
64,464,mix-zero-s3,mix,zero,3,0 0 0 0 0 0 0 0,7.59176,7.5978,
64,464,read-random-s4,read,random,4,960 403 926 280 298 324 1013 244,8.0,8.0024,
64,464,write-random-s4,write,random,4,960 403 926 280 298 324 1013 244,8.0,8.0,
64,464,mix-random-s4,mix,random,4,960 403 926 280 298 324 1013 244,7.59085,7.5942,
64,464,mix-zero-s4,mix,zero,4,0 0 0 0 0 0 0 0,7.59496,7.6036,
64,464,read-random-s5,read,random,5,946 578 575 966 795 697 900 874,8.0,8.0032,
64,464,write-random-s5,write,random,5,946 578 575 966 795 697 900 874,8.0,8.0,
64,464,mix-random-s5,mix,random,5,946 578 575 966 795 697 900 874,7.59543,7.5982,
64,464,mix-zero-s5,mix,zero,5,0 0 0 0 0 0 0 0,7.59357,7.5954,
64,464,read-random-s6,read,random,6,960 753 200 464 779 862 418 152,8.0,8.0032,
64,464,write-random-s6,write,random,6,960 753 200 464 779 862 418 152,8.0,8.0,
64,464,mix-random-s6,mix,random,6,960 753 200 464 779 862 418 152,7.59262,7.5956,
64,464,mix-zero-s6,mix,zero,6,0 0 0 0 0 0 0 0,7.59837,7.5986,
64,464,read-random-s7,read,random,7,946 288 361 782 314 163 467 774,8.0,8.0032,
64,464,write-random-s7,write,random,7,946 288 361 782 314 163 467 774,8.0,8.0,
64,464,mix-random-s7,mix,random,7,946 288 361 782 314 163 467 774,7.59073,7.5938,
64,464,mix-zero-s7,mix,zero,7,0 0 0 0 0 0 0 0,7.59369,7.5988,
64,464,read-random-s8,read,random,8,704 303 7 318 654 997 578 886,8.0,8.0032,
64,464,write-random-s8,write,random,8,704 303 7 318 654 997 578 886,8.0,8.0,
64,464,mix-random-s8,mix,random,8,704 303 7 318 654 997 578 886,7.59533,7.5948,
64,464,mix-zero-s8,mix,zero,8,0 0 0 0 0 0 0 0,7.59768,7.6052,
64,464,read-random-s9,read,random,9,690 766 422 992 191 24 563 232,8.0,8.0032,
64,464,write-random-s9,write,random,9,690 766 422 992 191 24 563 232,8.0,8.0,
64,464,mix-random-s9,mix,random,9,690 766 422 992 191 24 563 232,7.59151,7.5992,
64,464,mix-zero-s9,mix,zero,9,0 0 0 0 0 0 0 0,7.59274,7.5948,
64,464,read-random-s10,read,random,10,704 589 849 502 175 511 21 794,8.0,8.0032,
64,464,write-random-s10,write,random,10,704 589 849 502 175 511 21 794,8.0,8.0,
64,464,mix-random-s10,mix,random,10,704 589 849 502 175 511 21 794,7.59228,7.5934,
64,464,mix-zero-s10,mix,zero,10,0 0 0 0 0 0 0 0,7.59291,7.6006,
64,464,read-random-s11,read,random,11,690 412 752 808 670 514 100 132,8.0,8.0008,
64,464,write-random-s11,write,random,11,690 412 752 808 670 514 100 132,8.0,8.0,
64,464,mix-random-s11,mix,random,11,690 412 752 808 670 514 100 132,7.59805,7.602,
64,464,mix-zero-s11,mix,zero,11,0 0 0 0 0 0 0 0,7.59476,7.598,
64,464,read-random-s12,read,random,12,682 301 342 216 539 173 119 639,8.0,8.0032,
64,464,write-random-s12,write,random,12,682 301 342 216 539 173 119 639,8.0,8.0,
64,464,mix-random-s12,mix,random,12,682 301 342 216 539 173 119 639,7.59265,7.5948,
64,464,mix-zero-s12,mix,zero,12,0 0 0 0 0 0 0 0,7.59602,7.5956,
64,464,read-random-s13,read,random,13,728 764 247 518 42 848 6 481,8.0,8.0,
64,464,write-random-s13,write,random,13,728 764 247 518 42 848 6 481,8.0,8.0,
64,464,mix-random-s13,mix,random,13,728 764 247 518 42 848 6 481,7.59521,7.6002,
64,464,mix-zero-s13,mix,zero,13,0 0 0 0 0 0 0 0,7.59508,7.6018,
64,464,read-random-s14,read,random,14,682 591 512 16 58 695 544 531,8.0,8.0016,
64,464,write-random-s14,write,random,14,682 591 512 16 58 695 544 531,8.0,8.0,
64,464,mix-random-s14,mix,random,14,682 591 512 16 58 695 544 531,7.59502,7.596,
64,464,mix-zero-s14,mix,zero,14,0 0 0 0 0 0 0 0,7.5922,7.5986,
64,464,read-random-s15,read,random,15,728 414 929 718 523 330 593 397,8.0,8.0024,
64,464,write-random-s15,write,random,15,728 414 929 718 523 330 593 397,8.0,8.0,
64,464,mix-random-s15,mix,random,15,728 414 929 718 523 330 593 397,7.59723,7.6014,
64,464,mix-zero-s15,mix,zero,15,0 0 0 0 0 0 0 0,7.59457,7.5988,
64,464,read-random-s16,read,random,16,456 86 675 572 354 727 317 534,8.0,8.0024,
64,464,write-random-s16,write,random,16,456 86 675 572 354 727 317 534,8.0,8.0,
64,464,mix-random-s16,mix,random,16,456 86 675 572 354 727 317 534,7.59224,7.5962,
64,464,mix-zero-s16,mix,zero,16,0 0 0 0 0 0 0 0,7.59119,7.5948,
64,472,read-zero-s1,read,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
64,472,read-split1-s1,read,split1,1,0 1 0 1 0 1 0 1,8.0,8.0016,
64,472,read-split2-s1,read,split2,1,0 2 0 2 0 2 0 2,8.0,8.0032,
64,472,read-host-s1,read,host,1,0 1 2 3 4 5 6 7,8.0,8.0024,
64,472,write-zero-s1,write,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
64,472,write-split1-s1,write,split1,1,0 1 0 1 0 1 0 1,8.00009,8.0042,
64,472,write-split2-s1,write,split2,1,0 2 0 2 0 2 0 2,8.0,8.0,
64,472,write-host-s1,write,host,1,0 1 2 3 4 5 6 7,8.0,8.0,
64,472,mix-zero-s1,mix,zero,1,0 0 0 0 0 0 0 0,7.71905,7.7238,
64,472,read-random-s1,read,random,1,984 576 878 544 910 497 433 611,8.0,8.0024,
64,472,write-random-s1,write,random,1,984 576 878 544 910 497 433 611,8.0,8.0,
64,472,mix-random-s1,mix,random,1,984 576 878 544 910 497 433 611,7.71248,7.7162,
64,472,read-random-s2,read,random,2,938 755 409 54 926 22 919 401,8.0,8.0024,
64,472,write-random-s2,write,random,2,938 755 409 54 926 22 919 401,8.00004,8.004,
64,472,mix-random-s2,mix,random,2,938 755 409 54 926 22 919 401,7.71754,7.7244,
64,472,mix-zero-s2,mix,zero,2,0 0 0 0 0 0 0 0,7.72048,7.721,
64,472,read-random-s3,read,random,3,984 290 56 744 431 1003 998 527,8.0,8.0032,
64,472,write-random-s3,write,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
64,472,mix-random-s3,mix,random,3,984 290 56 744 431 1003 998 527,7.7161,7.7186,
64,472,mix-zero-s3,mix,zero,3,0 0 0 0 0 0 0 0,7.71332,7.7246,
64,472,read-random-s4,read,random,4,960 403 926 280 298 324 1013 244,8.0,8.0024,
64,472,write-random-s4,write,random,4,960 403 926 280 298 324 1013 244,8.0,8.0,
64,472,mix-random-s4,mix,random,4,960 403 926 280 298 324 1013 244,7.7126,7.7156,
64,472,mix-zero-s4,mix,zero,4,0 0 0 0 0 0 0 0,7.71621,7.7238,
64,472,read-random-s5,read,random,5,946 578 575 966 795 697 900 874,8.0,8.0032,
64,472,write-random-s5,write,random,5,946 578 575 966 795 697 900 874,8.0,8.0,
64,472,mix-random-s5,mix,random,5,946 578 575 966 795 697 900 874,7.71728,7.7236,
64,472,mix-zero-s5,mix,zero,5,0 0 0 0 0 0 0 0,7.71727,7.7216,
64,472,read-random-s6,read,random,6,960 753 200 464 779 862 418 152,8.0,8.0032,
64,472,write-random-s6,write,random,6,960 753 200 464 779 862 418 152,8.0,8.0,
64,472,mix-random-s6,mix,random,6,960 753 200 464 779 862 418 152,7.7125,7.717,
64,472,mix-zero-s6,mix,zero,6,0 0 0 0 0 0 0 0,7.71414,7.7238,
64,472,read-random-s7,read,random,7,946 288 361 782 314 163 467 774,8.0,8.0032,
64,472,write-random-s7,write,random,7,946 288 361 782 314 163 467 774,8.0,8.0,
64,472,mix-random-s7,mix,random,7,946 288 361 782 314 163 467 774,7.71135,7.719,
64,472,mix-zero-s7,mix,zero,7,0 0 0 0 0 0 0 0,7.71735,7.725,
64,472,read-random-s8,read,random,8,704 303 7 318 654 997 578 886,8.0,8.0032,
64,472,write-random-s8,write,random,8,704 303 7 318 654 997 578 886,8.0,8.0,
64,472,mix-random-s8,mix,random,8,704 303 7 318 654 997 578 886,7.71479,7.7172,
64,472,mix-zero-s8,mix,zero,8,0 0 0 0 0 0 0 0,7.71858,7.7242,
64,472,read-random-s9,read,random,9,690 766 422 992 191 24 563 232,8.0,8.0032,
64,472,write-random-s9,write,random,9,690 766 422 992 191 24 563 232,8.0,8.0,
64,472,mix-random-s9,mix,random,9,690 766 422 992 191 24 563 232,7.71634,7.7186,
64,472,mix-zero-s9,mix,zero,9,0 0 0 0 0 0 0 0,7.71254,7.7144,
64,472,read-random-s10,read,random,10,704 589 849 502 175 511 21 794,8.0,8.0032,
64,472,write-random-s10,write,random,10,704 589 849 502 175 511 21 794,8.0,8.0,
64,472,mix-random-s10,mix,random,10,704 589 849 502 175 511 21 794,7.71629,7.72,
64,472,mix-zero-s10,mix,zero,10,0 0 0 0 0 0 0 0,7.71468,7.7142,
64,472,read-random-s11,read,random,11,690 412 752 808 670 514 100 132,8.0,8.0008,
64,472,write-random-s11,write,random,11,690 412 752 808 670 514 100 132,8.0,8.0,
64,472,mix-random-s11,mix,random,11,690 412 752 808 670 514 100 132,7.71899,7.7226,
64,472,mix-zero-s11,mix,zero,11,0 0 0 0 0 0 0 0,7.71599,7.7204,
64,472,read-random-s12,read,random,12,682 301 342 216 539 173 119 639,8.0,8.0032,
64,472,write-random-s12,write,random,12,682 301 342 216 539 173 119 639,8.0,8.0,
64,472,mix-random-s12,mix,random,12,682 301 342 216 539 173 119 639,7.71628,7.7228,
64,472,mix-zero-s12,mix,zero,12,0 0 0 0 0 0 0 0,7.71977,7.7214,
64,472,read-random-s13,read,random,13,728 764 247 518 42 848 6 481,8.0,8.0,
64,472,write-random-s13,write,random,13,728 764 247 518 42 848 6 481,8.0,8.0,
64,472,mix-random-s13,mix,random,13,728 764 247 518 42 848 6 481,7.71576,7.721,
64,472,mix-zero-s13,mix,zero,13,0 0 0 0 0 0 0 0,7.71709,7.7228,
64,472,read-random-s14,read,random,14,682 591 512 16 58 695 544 531,8.0,8.0016,
64,472,write-random-s14,write,random,14,682 591 512 16 58 695 544 531,8.00005,8.004,
64,472,mix-random-s14,mix,random,14,682 591 512 16 58 695 544 531,7.71948,7.7238,
64,472,mix-zero-s14,mix,zero,14,0 0 0 0 0 0 0 0,7.7177,7.7194,
64,472,read-random-s15,read,random,15,728 414 929 718 523 330 593 397,8.0,8.0024,
64,472,write-random-s15,write,random,15,728 414 929 718 523 330 593 397,8.0,8.0,
64,472,mix-random-s15,mix,random,15,728 414 929 718 523 330 593 397,7.72025,7.7224,
64,472,mix-zero-s15,mix,zero,15,0 0 0 0 0 0 0 0,7.71708,7.7224,
64,472,read-random-s16,read,random,16,456 86 675 572 354 727 317 534,8.0,8.0024,
64,472,write-random-s16,write,random,16,456 86 675 572 354 727 317 534,8.0,8.0,
64,472,mix-random-s16,mix,random,16,456 86 675 572 354 727 317 534,7.71558,7.7248,
64,472,mix-zero-s16,mix,zero,16,0 0 0 0 0 0 0 0,7.71859,7.7254,
64,480,read-zero-s1,read,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
64,480,read-split1-s1,read,split1,1,0 1 0 1 0 1 0 1,8.0,8.0016,
64,480,read-split2-s1,read,split2,1,0 2 0 2 0 2 0 2,8.0,8.0032,
64,480,read-host-s1,read,host,1,0 1 2 3 4 5 6 7,8.0,8.0024,
64,480,write-zero-s1,write,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
64,480,write-split1-s1,write,split1,1,0 1 0 1 0 1 0 1,8.00004,8.0016,
64,480,write-split2-s1,write,split2,1,0 2 0 2 0 2 0 2,8.0007,8.0048,
64,480,write-host-s1,write,host,1,0 1 2 3 4 5 6 7,8.00237,8.004,
64,480,mix-zero-s1,mix,zero,1,0 0 0 0 0 0 0 0,7.83953,7.8436,
64,480,read-random-s1,read,random,1,984 576 878 544 910 497 433 611,8.0,8.0024,
64,480,write-random-s1,write,random,1,984 576 878 544 910 497 433 611,8.00005,8.0024,
64,480,mix-random-s1,mix,random,1,984 576 878 544 910 497 433 611,7.83589,7.8434,
64,480,read-random-s2,read,random,2,938 755 409 54 926 22 919 401,8.0,8.0024,
64,480,write-random-s2,write,random,2,938 755 409 54 926 22 919 401,8.0,8.0,
64,480,mix-random-s2,mix,random,2,938 755 409 54 926 22 919 401,7.83448,7.8398,
64,480,mix-zero-s2,mix,zero,2,0 0 0 0 0 0 0 0,7.83736,7.8414,
64,480,read-random-s3,read,random,3,984 290 56 744 431 1003 998 527,8.0,8.0032,
64,480,write-random-s3,write,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
64,480,mix-random-s3,mix,random,3,984 290 56 744 431 1003 998 527,7.83591,7.8416,
64,480,mix-zero-s3,mix,zero,3,0 0 0 0 0 0 0 0,7.84026,7.8454,
64,480,read-random-s4,read,random,4,960 403 926 280 298 324 1013 244,8.0,8.0024,
64,480,write-random-s4,write,random,4,960 403 926 280 298 324 1013 244,8.0,8.004,
64,480,mix-random-s4,mix,random,4,960 403 926 280 298 324 1013 244,7.83478,7.838,
64,480,mix-zero-s4,mix,zero,4,0 0 0 0 0 0 0 0,7.83891,7.8426,
64,480,read-random-s5,read,random,5,946 578 575 966 795 697 900 874,8.0,8.0032,
64,480,write-random-s5,write,random,5,946 578 575 966 795 697 900 874,8.0,8.0,
64,480,mix-random-s5,mix,random,5,946 578 575 966 795 697 900 874,7.83491,7.8438,
64,480,mix-zero-s5,mix,zero,5,0 0 0 0 0 0 0 0,7.83751,7.8472,
64,480,read-random-s6,read,random,6,960 753 200 464 779 862 418 152,8.0,8.0032,
64,480,write-random-s6,write,random,6,960 753 200 464 779 862 418 152,8.0,8.0,
64,480,mix-random-s6,mix,random,6,960 753 200 464 779 862 418 152,7.8397,7.845,
64,480,mix-zero-s6,mix,zero,6,0 0 0 0 0 0 0 0,7.8405,7.8454,
64,480,read-random-s7,read,random,7,946 288 361 782 314 163 467 774,8.0,8.0032,
64,480,write-random-s7,write,random,7,946 288 361 782 314 163 467 774,8.0,8.0,
64,480,mix-random-s7,mix,random,7,946 288 361 782 314 163 467 774,7.83708,7.8404,
64,480,mix-zero-s7,mix,zero,7,0 0 0 0 0 0 0 0,7.8319,7.8374,
64,480,read-random-s8,read,random,8,704 303 7 318 654 997 578 886,8.0,8.0032,
64,480,write-random-s8,write,random,8,704 303 7 318 654 997 578 886,8.00013,8.0024,
64,480,mix-random-s8,mix,random,8,704 303 7 318 654 997 578 886,7.83339,7.8418,
64,480,mix-zero-s8,mix,zero,8,0 0 0 0 0 0 0 0,7.83871,7.8452,
64,480,read-random-s9,read,random,9,690 766 422 992 191 24 563 232,8.0,8.0032,
64,480,write-random-s9,write,random,9,690 766 422 992 191 24 563 232,8.0,8.0,
64,480,mix-random-s9,mix,random,9,690 766 422 992 191 24 563 232,7.83471,7.8388,
64,480,mix-zero-s9,mix,zero,9,0 0 0 0 0 0 0 0,7.83491,7.838,
64,480,read-random-s10,read,random,10,704 589 849 502 175 511 21 794,8.0,8.0032,
64,480,write-random-s10,write,random,10,704 589 849 502 175 511 21 794,8.0,8.0,
64,480,mix-random-s10,mix,random,10,704 589 849 502 175 511 21 794,7.8387,7.844,
64,480,mix-zero-s10,mix,zero,10,0 0 0 0 0 0 0 0,7.83339,7.8376,
64,480,read-random-s11,read,random,11,690 412 752 808 670 514 100 132,8.0,8.0008,
64,480,write-random-s11,write,random,11,690 412 752 808 670 514 100 132,8.00021,8.0032,
64,480,mix-random-s11,mix,random,11,690 412 752 808 670 514 100 132,7.83762,7.8448,
64,480,mix-zero-s11,mix,zero,11,0 0 0 0 0 0 0 0,7.83896,7.8502,
64,480,read-random-s12,read,random,12,682 301 342 216 539 173 119 639,8.0,8.0032,
64,480,write-random-s12,write,random,12,682 301 342 216 539 173 119 639,8.00034,8.0,
64,480,mix-random-s12,mix,random,12,682 301 342 216 539 173 119 639,7.83654,7.8402,
64,480,mix-zero-s12,mix,zero,12,0 0 0 0 0 0 0 0,7.8361,7.8412,
64,480,read-random-s13,read,random,13,728 764 247 518 42 848 6 481,8.0,8.0,
64,480,write-random-s13,write,random,13,728 764 247 518 42 848 6 481,8.00006,8.0032,
64,480,mix-random-s13,mix,random,13,728 764 247 518 42 848 6 481,7.83631,7.8456,
64,480,mix-zero-s13,mix,zero,13,0 0 0 0 0 0 0 0,7.83934,7.8474,
64,480,read-random-s14,read,random,14,682 591 512 16 58 695 544 531,8.0,8.0016,
64,480,write-random-s14,write,random,14,682 591 512 16 58 695 544 531,8.00003,8.0032,
64,480,mix-random-s14,mix,random,14,682 591 512 16 58 695 544 531,7.83729,7.8454,
64,480,mix-zero-s14,mix,zero,14,0 0 0 0 0 0 0 0,7.8341,7.8408,
64,480,read-random-s15,read,random,15,728 414 929 718 523 330 593 397,8.0,8.0024,
64,480,write-random-s15,write,random,15,728 414 929 718 523 330 593 397,8.00027,8.0032,
64,480,mix-random-s15,mix,random,15,728 414 929 718 523 330 593 397,7.83737,7.844,
64,480,mix-zero-s15,mix,zero,15,0 0 0 0 0 0 0 0,7.84053,7.846,
64,480,read-random-s16,read,random,16,456 86 675 572 354 727 317 534,8.0,8.0024,
64,480,write-random-s16,write,random,16,456 86 675 572 354 727 317 534,8.0,8.0016,
64,480,mix-random-s16,mix,random,16,456 86 675 572 354 727 317 534,7.83455,7.845,
64,480,mix-zero-s16,mix,zero,16,0 0 0 0 0 0 0 0,7.83339,7.8398,
64,488,read-zero-s1,read,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
64,488,read-split1-s1,read,split1,1,0 1 0 1 0 1 0 1,8.0,8.0016,
64,488,read-split2-s1,read,split2,1,0 2 0 2 0 2 0 2,8.0,8.0032,
64,488,read-host-s1,read,host,1,0 1 2 3 4 5 6 7,8.0,8.0016,
64,488,write-zero-s1,write,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
64,488,write-split1-s1,write,split1,1,0 1 0 1 0 1 0 1,8.02082,8.0232,
64,488,write-split2-s1,write,split2,1,0 2 0 2 0 2 0 2,8.0,8.0024,
64,488,write-host-s1,write,host,1,0 1 2 3 4 5 6 7,8.0,8.0,
64,488,mix-zero-s1,mix,zero,1,0 0 0 0 0 0 0 0,7.95966,7.9658,
64,488,read-random-s1,read,random,1,984 576 878 544 910 497 433 611,8.0,8.0024,
64,488,write-random-s1,write,random,1,984 576 878 544 910 497 433 611,8.00273,8.0088,
64,488,mix-random-s1,mix,random,1,984 576 878 544 910 497 433 611,7.96292,7.9678,
64,488,read-random-s2,read,random,2,938 755 409 54 926 22 919 401,8.0,8.0032,
64,488,write-random-s2,write,random,2,938 755 409 54 926 22 919 401,8.0,8.0,
64,488,mix-random-s2,mix,random,2,938 755 409 54 926 22 919 401,7.95751,7.9644,
64,488,mix-zero-s2,mix,zero,2,0 0 0 0 0 0 0 0,7.95605,7.9638,
64,488,read-random-s3,read,random,3,984 290 56 744 431 1003 998 527,8.0,8.0032,
64,488,write-random-s3,write,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
64,488,mix-random-s3,mix,random,3,984 290 56 744 431 1003 998 527,7.95925,7.9672,
64,488,mix-zero-s3,mix,zero,3,0 0 0 0 0 0 0 0,7.96153,7.9668,
64,488,read-random-s4,read,random,4,960 403 926 280 298 324 1013 244,8.0,8.0032,
64,488,write-random-s4,write,random,4,960 403 926 280 298 324 1013 244,8.0,8.0024,
64,488,mix-random-s4,mix,random,4,960 403 926 280 298 324 1013 244,7.96025,7.9634,
64,488,mix-zero-s4,mix,zero,4,0 0 0 0 0 0 0 0,7.95992,7.9648,
64,488,read-random-s5,read,random,5,946 578 575 966 795 697 900 874,8.0,8.0032,
64,488,write-random-s5,write,random,5,946 578 575 966 795 697 900 874,8.00221,8.0024,
64,488,mix-random-s5,mix,random,5,946 578 575 966 795 697 900 874,7.95818,7.9664,
64,488,mix-zero-s5,mix,zero,5,0 0 0 0 0 0 0 0,7.95641,7.9648,
64,488,read-random-s6,read,random,6,960 753 200 464 779 862 418 152,8.0,8.0032,
64,488,write-random-s6,write,random,6,960 753 200 464 779 862 418 152,8.0,8.0,
64,488,mix-random-s6,mix,random,6,960 753 200 464 779 862 418 152,7.95644,7.961,
64,488,mix-zero-s6,mix,zero,6,0 0 0 0 0 0 0 0,7.96073,7.9688,
64,488,read-random-s7,read,random,7,946 288 361 782 314 163 467 774,8.0,8.0024,
64,488,write-random-s7,write,random,7,946 288 361 782 314 163 467 774,8.03024,8.032,
64,488,mix-random-s7,mix,random,7,946 288 361 782 314 163 467 774,7.96055,7.9678,
64,488,mix-zero-s7,mix,zero,7,0 0 0 0 0 0 0 0,7.96327,7.9628,
64,488,read-random-s8,read,random,8,704 303 7 318 654 997 578 886,8.0,8.0032,
64,488,write-random-s8,write,random,8,704 303 7 318 654 997 578 886,8.0,8.0,
64,488,mix-random-s8,mix,random,8,704 303 7 318 654 997 578 886,7.95656,7.9632,
64,488,mix-zero-s8,mix,zero,8,0 0 0 0 0 0 0 0,7.95917,7.963,
64,488,read-random-s9,read,random,9,690 766 422 992 191 24 563 232,8.0,8.0032,
64,488,write-random-s9,write,random,9,690 766 422 992 191 24 563 232,8.02083,8.0232,
64,488,mix-random-s9,mix,random,9,690 766 422 992 191 24 563 232,7.95913,7.9666,
64,488,mix-zero-s9,mix,zero,9,0 0 0 0 0 0 0 0,7.95514,7.9592,
64,488,read-random-s10,read,random,10,704 589 849 502 175 511 21 794,8.0,8.0032,
64,488,write-random-s10,write,random,10,704 589 849 502 175 511 21 794,8.04166,8.0416,
64,488,mix-random-s10,mix,random,10,704 589 849 502 175 511 21 794,7.95755,7.9628,
64,488,mix-zero-s10,mix,zero,10,0 0 0 0 0 0 0 0,7.95915,7.9614,
64,488,read-random-s11,read,random,11,690 412 752 808 670 514 100 132,8.0,8.0008,
64,488,write-random-s11,write,random,11,690 412 752 808 670 514 100 132,8.0,8.0016,
64,488,mix-random-s11,mix,random,11,690 412 752 808 670 514 100 132,7.9611,7.9688,
64,488,mix-zero-s11,mix,zero,11,0 0 0 0 0 0 0 0,7.9576,7.9636,
64,488,read-random-s12,read,random,12,682 301 342 216 539 173 119 639,8.0,8.0024,
64,488,write-random-s12,write,random,12,682 301 342 216 539 173 119 639,8.0,8.0016,
64,488,mix-random-s12,mix,random,12,682 301 342 216 539 173 119 639,7.95524,7.9656,
64,488,mix-zero-s12,mix,zero,12,0 0 0 0 0 0 0 0,7.95875,7.9616,
64,488,read-random-s13,read,random,13,728 764 247 518 42 848 6 481,8.0,8.0,
64,488,write-random-s13,write,random,13,728 764 247 518 42 848 6 481,8.0592,8.0608,
64,488,mix-random-s13,mix,random,13,728 764 247 518 42 848 6 481,7.96176,7.9674,
64,488,mix-zero-s13,mix,zero,13,0 0 0 0 0 0 0 0,7.96277,7.9658,
64,488,read-random-s14,read,random,14,682 591 512 16 58 695 544 531,8.0,8.0016,
64,488,write-random-s14,write,random,14,682 591 512 16 58 695 544 531,8.0,8.0024,
64,488,mix-random-s14,mix,random,14,682 591 512 16 58 695 544 531,7.9616,7.9662,
64,488,mix-zero-s14,mix,zero,14,0 0 0 0 0 0 0 0,7.95863,7.9622,
64,488,read-random-s15,read,random,15,728 414 929 718 523 330 593 397,8.0,8.0,
64,488,write-random-s15,write,random,15,728 414 929 718 523 330 593 397,8.0,8.0,
64,488,mix-random-s15,mix,random,15,728 414 929 718 523 330 593 397,7.95694,7.964,
64,488,mix-zero-s15,mix,zero,15,0 0 0 0 0 0 0 0,7.96135,7.9672,
64,488,read-random-s16,read,random,16,456 86 675 572 354 727 317 534,8.0,8.0024,
64,488,write-random-s16,write,random,16,456 86 675 572 354 727 317 534,8.00001,8.0032,
64,488,mix-random-s16,mix,random,16,456 86 675 572 354 727 317 534,7.95725,7.9652,
64,488,mix-zero-s16,mix,zero,16,0 0 0 0 0 0 0 0,7.9588,7.963,
64,496,read-zero-s1,read,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
64,496,read-split1-s1,read,split1,1,0 1 0 1 0 1 0 1,8.06249,8.0648,
64,496,read-split2-s1,read,split2,1,0 2 0 2 0 2 0 2,8.03025,8.0336,
64,496,read-host-s1,read,host,1,0 1 2 3 4 5 6 7,8.0,8.0024,
64,496,write-zero-s1,write,zero,1,0 0 0 0 0 0 0 0,8.06249,8.0624,
64,496,write-split1-s1,write,split1,1,0 1 0 1 0 1 0 1,8.06249,8.0656,
64,496,write-split2-s1,write,split2,1,0 2 0 2 0 2 0 2,8.12277,8.1256,
64,496,write-host-s1,write,host,1,0 1 2 3 4 5 6 7,8.09379,8.096,
64,496,mix-zero-s1,mix,zero,1,0 0 0 0 0 0 0 0,8.08394,8.0904,
64,496,read-random-s1,read,random,1,984 576 878 544 910 497 433 611,8.04167,8.044,
64,496,write-random-s1,write,random,1,984 576 878 544 910 497 433 611,8.12174,8.1232,
64,496,mix-random-s1,mix,random,1,984 576 878 544 910 497 433 611,8.08001,8.0862,
64,496,read-random-s2,read,random,2,938 755 409 54 926 22 919 401,8.0605,8.064,
64,496,write-random-s2,write,random,2,938 755 409 54 926 22 919 401,8.06249,8.0656,
64,496,mix-random-s2,mix,random,2,938 755 409 54 926 22 919 401,8.0803,8.0866,
64,496,mix-zero-s2,mix,zero,2,0 0 0 0 0 0 0 0,8.07895,8.0814,
64,496,read-random-s3,read,random,3,984 290 56 744 431 1003 998 527,8.04688,8.0488,
64,496,write-random-s3,write,random,3,984 290 56 744 431 1003 998 527,8.06249,8.0656,
64,496,mix-random-s3,mix,random,3,984 290 56 744 431 1003 998 527,8.08,8.0886,
64,496,mix-zero-s3,mix,zero,3,0 0 0 0 0 0 0 0,8.08047,8.0874,
64,496,read-random-s4,read,random,4,960 403 926 280 298 324 1013 244,8.03126,8.0344,
64,496,write-random-s4,write,random,4,960 403 926 280 298 324 1013 244,8.10441,8.1072,
64,496,mix-random-s4,mix,random,4,960 403 926 280 298 324 1013 244,8.08142,8.0878,
64,496,mix-zero-s4,mix,zero,4,0 0 0 0 0 0 0 0,8.08544,8.0944,
64,496,read-random-s5,read,random,5,946 578 575 966 795 697 900 874,8.06034,8.0624,
64,496,write-random-s5,write,random,5,946 578 575 966 795 697 900 874,8.10845,8.1104,
64,496,mix-random-s5,mix,random,5,946 578 575 966 795 697 900 874,8.08317,8.0934,
64,496,mix-zero-s5,mix,zero,5,0 0 0 0 0 0 0 0,8.08002,8.0884,
64,496,read-random-s6,read,random,6,960 753 200 464 779 862 418 152,8.02084,8.0232,
64,496,write-random-s6,write,random,6,960 753 200 464 779 862 418 152,8.15122,8.1544,
64,496,mix-random-s6,mix,random,6,960 753 200 464 779 862 418 152,8.07954,8.0898,
64,496,mix-zero-s6,mix,zero,6,0 0 0 0 0 0 0 0,8.08266,8.0922,
64,496,read-random-s7,read,random,7,946 288 361 782 314 163 467 774,8.05211,8.0536,
64,496,write-random-s7,write,random,7,946 288 361 782 314 163 467 774,8.15169,8.152,
64,496,mix-random-s7,mix,random,7,946 288 361 782 314 163 467 774,8.08639,8.094,
64,496,mix-zero-s7,mix,zero,7,0 0 0 0 0 0 0 0,8.08058,8.086,
64,496,read-random-s8,read,random,8,704 303 7 318 654 997 578 886,8.06055,8.064,
64,496,write-random-s8,write,random,8,704 303 7 318 654 997 578 886,8.0625,8.0632,
64,496,mix-random-s8,mix,random,8,704 303 7 318 654 997 578 886,8.07977,8.087,
64,496,mix-zero-s8,mix,zero,8,0 0 0 0 0 0 0 0,8.08451,8.0914,
64,496,read-random-s9,read,random,9,690 766 422 992 191 24 563 232,8.025,8.0274,
64,496,write-random-s9,write,random,9,690 766 422 992 191 24 563 232,8.08332,8.0872,
64,496,mix-random-s9,mix,random,9,690 766 422 992 191 24 563 232,8.08311,8.0876,
64,496,mix-zero-s9,mix,zero,9,0 0 0 0 0 0 0 0,8.07503,8.0796,
64,496,read-random-s10,read,random,10,704 589 849 502 175 511 21 794,8.11968,8.1232,
64,496,write-random-s10,write,random,10,704 589 849 502 175 511 21 794,8.22118,8.2184,
64,496,mix-random-s10,mix,random,10,704 589 849 502 175 511 21 794,8.0833,8.0904,
64,496,mix-zero-s10,mix,zero,10,0 0 0 0 0 0 0 0,8.07964,8.0866,
64,496,read-random-s11,read,random,11,690 412 752 808 670 514 100 132,8.0,8.0016,
64,496,write-random-s11,write,random,11,690 412 752 808 670 514 100 132,8.0928,8.0952,
64,496,mix-random-s11,mix,random,11,690 412 752 808 670 514 100 132,8.08179,8.087,
64,496,mix-zero-s11,mix,zero,11,0 0 0 0 0 0 0 0,8.07905,8.0878,
64,496,read-random-s12,read,random,12,682 301 342 216 539 173 119 639,8.03035,8.0336,
64,496,write-random-s12,write,random,12,682 301 342 216 539 173 119 639,8.09373,8.0976,
64,496,mix-random-s12,mix,random,12,682 301 342 216 539 173 119 639,8.07884,8.083,
64,496,mix-zero-s12,mix,zero,12,0 0 0 0 0 0 0 0,8.08227,8.086,
64,496,read-random-s13,read,random,13,728 764 247 518 42 848 6 481,8.0,8.0,
64,496,write-random-s13,write,random,13,728 764 247 518 42 848 6 481,8.10937,8.112,
64,496,mix-random-s13,mix,random,13,728 764 247 518 42 848 6 481,8.08144,8.0914,
64,496,mix-zero-s13,mix,zero,13,0 0 0 0 0 0 0 0,8.0831,8.089,
64,496,read-random-s14,read,random,14,682 591 512 16 58 695 544 531,8.0,8.0016,
64,496,write-random-s14,write,random,14,682 591 512 16 58 695 544 531,8.12097,8.124,
64,496,mix-random-s14,mix,random,14,682 591 512 16 58 695 544 531,8.08667,8.0906,
64,496,mix-zero-s14,mix,zero,14,0 0 0 0 0 0 0 0,8.07807,8.0818,
64,496,read-random-s15,read,random,15,728 414 929 718 523 330 593 397,8.025,8.0272,
64,496,write-random-s15,write,random,15,728 414 929 718 523 330 593 397,8.06249,8.0656,
64,496,mix-random-s15,mix,random,15,728 414 929 718 523 330 593 397,8.08502,8.0924,
64,496,mix-zero-s15,mix,zero,15,0 0 0 0 0 0 0 0,8.08286,8.0876,
64,496,read-random-s16,read,random,16,456 86 675 572 354 727 317 534,8.04687,8.0496,
64,496,write-random-s16,write,random,16,456 86 675 572 354 727 317 534,8.10372,8.1048,
64,496,mix-random-s16,mix,random,16,456 86 675 572 354 727 317 534,8.08223,8.087,
64,496,mix-zero-s16,mix,zero,16,0 0 0 0 0 0 0 0,8.0866,8.0882,
64,504,read-zero-s1,read,zero,1,0 0 0 0 0 0 0 0,8.12499,8.1248,
64,504,read-split1-s1,read,split1,1,0 1 0 1 0 1 0 1,8.12499,8.1288,
64,504,read-split2-s1,read,split2,1,0 2 0 2 0 2 0 2,8.15323,8.1576,
64,504,read-host-s1,read,host,1,0 1 2 3 4 5 6 7,8.13748,8.141,
64,504,write-zero-s1,write,zero,1,0 0 0 0 0 0 0 0,8.18748,8.1872,
64,504,write-split1-s1,write,split1,1,0 1 0 1 0 1 0 1,8.18748,8.192,
64,504,write-split2-s1,write,split2,1,0 2 0 2 0 2 0 2,8.24415,8.2488,
64,504,write-host-s1,write,host,1,0 1 2 3 4 5 6 7,8.20339,8.212,
64,504,mix-zero-s1,mix,zero,1,0 0 0 0 0 0 0 0,8.20429,8.2076,
64,504,read-random-s1,read,random,1,984 576 878 544 910 497 433 611,8.12499,8.1288,
64,504,write-random-s1,write,random,1,984 576 878 544 910 497 433 611,8.21873,8.2224,
64,504,mix-random-s1,mix,random,1,984 576 878 544 910 497 433 611,8.20532,8.214,
64,504,read-random-s2,read,random,2,938 755 409 54 926 22 919 401,8.18533,8.1896,
64,504,write-random-s2,write,random,2,938 755 409 54 926 22 919 401,8.18748,8.1912,
64,504,mix-random-s2,mix,random,2,938 755 409 54 926 22 919 401,8.20667,8.2136,
64,504,mix-zero-s2,mix,zero,2,0 0 0 0 0 0 0 0,8.20342,8.2076,
64,504,read-random-s3,read,random,3,984 290 56 744 431 1003 998 527,8.16452,8.168,
64,504,write-random-s3,write,random,3,984 290 56 744 431 1003 998 527,8.18748,8.192,
64,504,mix-random-s3,mix,random,3,984 290 56 744 431 1003 998 527,8.20335,8.207,
64,504,mix-zero-s3,mix,zero,3,0 0 0 0 0 0 0 0,8.20403,8.2108,
64,504,read-random-s4,read,random,4,960 403 926 280 298 324 1013 244,8.15417,8.1576,
64,504,write-random-s4,write,random,4,960 403 926 280 298 324 1013 244,8.22112,8.2264,
64,504,mix-random-s4,mix,random,4,960 403 926 280 298 324 1013 244,8.20234,8.2066,
64,504,mix-zero-s4,mix,zero,4,0 0 0 0 0 0 0 0,8.20797,8.2104,
64,504,read-random-s5,read,random,5,946 578 575 966 795 697 900 874,8.18165,8.1848,
64,504,write-random-s5,write,random,5,946 578 575 966 795 697 900 874,8.23005,8.232,
64,504,mix-random-s5,mix,random,5,946 578 575 966 795 697 900 874,8.20697,8.2198,
64,504,mix-zero-s5,mix,zero,5,0 0 0 0 0 0 0 0,8.20419,8.2084,
64,504,read-random-s6,read,random,6,960 753 200 464 779 862 418 152,8.12499,8.1296,
64,504,write-random-s6,write,random,6,960 753 200 464 779 862 418 152,8.2722,8.276,
64,504,mix-random-s6,mix,random,6,960 753 200 464 779 862 418 152,8.20771,8.2114,
64,504,mix-zero-s6,mix,zero,6,0 0 0 0 0 0 0 0,8.20446,8.2116,
64,504,read-random-s7,read,random,7,946 288 361 782 314 163 467 774,8.16667,8.1704,
64,504,write-random-s7,write,random,7,946 288 361 782 314 163 467 774,8.27267,8.2752,
64,504,mix-random-s7,mix,random,7,946 288 361 782 314 163 467 774,8.20948,8.2134,
64,504,mix-zero-s7,mix,zero,7,0 0 0 0 0 0 0 0,8.20529,8.21,
64,504,read-random-s8,read,random,8,704 303 7 318 654 997 578 886,8.18165,8.1856,
64,504,write-random-s8,write,random,8,704 303 7 318 654 997 578 886,8.18748,8.192,
64,504,mix-random-s8,mix,random,8,704 303 7 318 654 997 578 886,8.2016,8.2092,
64,504,mix-zero-s8,mix,zero,8,0 0 0 0 0 0 0 0,8.20894,8.2128,
64,504,read-random-s9,read,random,9,690 766 422 992 191 24 563 232,8.12499,8.1296,
64,504,write-random-s9,write,random,9,690 766 422 992 191 24 563 232,8.18748,8.192,
64,504,mix-random-s9,mix,random,9,690 766 422 992 191 24 563 232,8.20502,8.2092,
64,504,mix-zero-s9,mix,zero,9,0 0 0 0 0 0 0 0,8.20532,8.2168,
64,504,read-random-s10,read,random,10,704 589 849 502 175 511 21 794,8.23941,8.2432,
64,504,write-random-s10,write,random,10,704 589 849 502 175 511 21 794,8.33336,8.3344,
64,504,mix-random-s10,mix,random,10,704 589 849 502 175 511 21 794,8.2052,8.2082,
64,504,mix-zero-s10,mix,zero,10,0 0 0 0 0 0 0 0,8.20323,8.2086,
64,504,read-random-s11,read,random,11,690 412 752 808 670 514 100 132,8.12499,8.128,
64,504,write-random-s11,write,random,11,690 412 752 808 670 514 100 132,8.21402,8.2168,
64,504,mix-random-s11,mix,random,11,690 412 752 808 670 514 100 132,8.20397,8.213,
64,504,mix-zero-s11,mix,zero,11,0 0 0 0 0 0 0 0,8.20295,8.2094,
64,504,read-random-s12,read,random,12,682 301 342 216 539 173 119 639,8.1548,8.1576,
64,504,write-random-s12,write,random,12,682 301 342 216 539 173 119 639,8.20012,8.2048,
64,504,mix-random-s12,mix,random,12,682 301 342 216 539 173 119 639,8.20255,8.2136,
64,504,mix-zero-s12,mix,zero,12,0 0 0 0 0 0 0 0,8.20651,8.2094,
64,504,read-random-s13,read,random,13,728 764 247 518 42 848 6 481,8.12499,8.1264,
64,504,write-random-s13,write,random,13,728 764 247 518 42 848 6 481,8.2031,8.2072,
64,504,mix-random-s13,mix,random,13,728 764 247 518 42 848 6 481,8.20552,8.2158,
64,504,mix-zero-s13,mix,zero,13,0 0 0 0 0 0 0 0,8.20457,8.2092,
64,504,read-random-s14,read,random,14,682 591 512 16 58 695 544 531,8.12499,8.128,
64,504,write-random-s14,write,random,14,682 591 512 16 58 695 544 531,8.24168,8.2448,
64,504,mix-random-s14,mix,random,14,682 591 512 16 58 695 544 531,8.20638,8.2114,
64,504,mix-zero-s14,mix,zero,14,0 0 0 0 0 0 0 0,8.203,8.206,
64,504,read-random-s15,read,random,15,728 414 929 718 523 330 593 397,8.14402,8.147,
64,504,write-random-s15,write,random,15,728 414 929 718 523 330 593 397,8.18748,8.192,
64,504,mix-random-s15,mix,random,15,728 414 929 718 523 330 593 397,8.20658,8.215,
64,504,mix-zero-s15,mix,zero,15,0 0 0 0 0 0 0 0,8.20834,8.2106,
64,504,read-random-s16,read,random,16,456 86 675 572 354 727 317 534,8.14252,8.1454,
64,504,write-random-s16,write,random,16,456 86 675 572 354 727 317 534,8.21572,8.2186,
64,504,mix-random-s16,mix,random,16,456 86 675 572 354 727 317 534,8.20425,8.2136,
64,504,mix-zero-s16,mix,zero,16,0 0 0 0 0 0 0 0,8.20406,8.2034,
64,512,read-zero-s1,read,zero,1,0 0 0 0 0 0 0 0,8.24997,8.2496,
64,512,read-split1-s1,read,split1,1,0 1 0 1 0 1 0 1,8.24997,8.2536,
64,512,read-split2-s1,read,split2,1,0 2 0 2 0 2 0 2,8.27421,8.2792,
64,512,read-host-s1,read,host,1,0 1 2 3 4 5 6 7,8.24998,8.2552,
64,512,write-zero-s1,write,zero,1,0 0 0 0 0 0 0 0,8.31247,8.312,
64,512,write-split1-s1,write,split1,1,0 1 0 1 0 1 0 1,8.31247,8.3168,
64,512,write-split2-s1,write,split2,1,0 2 0 2 0 2 0 2,8.36525,8.3704,
64,512,write-host-s1,write,host,1,0 1 2 3 4 5 6 7,8.34185,8.3488,
64,512,mix-zero-s1,mix,zero,1,0 0 0 0 0 0 0 0,8.32944,8.3348,
64,512,read-random-s1,read,random,1,984 576 878 544 910 497 433 611,8.24998,8.2544,
64,512,write-random-s1,write,random,1,984 576 878 544 910 497 433 611,8.33957,8.344,
64,512,mix-random-s1,mix,random,1,984 576 878 544 910 497 433 611,8.32777,8.3348,
64,512,read-random-s2,read,random,2,938 755 409 54 926 22 919 401,8.30643,8.3112,
64,512,write-random-s2,write,random,2,938 755 409 54 926 22 919 401,8.31247,8.3166,
64,512,mix-random-s2,mix,random,2,938 755 409 54 926 22 919 401,8.32748,8.334,
64,512,mix-zero-s2,mix,zero,2,0 0 0 0 0 0 0 0,8.32794,8.3322,
64,512,read-random-s3,read,random,3,984 290 56 744 431 1003 998 527,8.27011,8.2752,
64,512,write-random-s3,write,random,3,984 290 56 744 431 1003 998 527,8.31247,8.317,
64,512,mix-random-s3,mix,random,3,984 290 56 744 431 1003 998 527,8.32721,8.3344,
64,512,mix-zero-s3,mix,zero,3,0 0 0 0 0 0 0 0,8.32623,8.3288,
64,512,read-random-s4,read,random,4,960 403 926 280 298 324 1013 244,8.27458,8.2768,
64,512,write-random-s4,write,random,4,960 403 926 280 298 324 1013 244,8.36729,8.3704,
64,512,mix-random-s4,mix,random,4,960 403 926 280 298 324 1013 244,8.32998,8.3344,
64,512,mix-zero-s4,mix,zero,4,0 0 0 0 0 0 0 0,8.3325,8.333,
64,512,read-random-s5,read,random,5,946 578 575 966 795 697 900 874,8.27396,8.2808,
64,512,write-random-s5,write,random,5,946 578 575 966 795 697 900 874,8.31247,8.317,
64,512,mix-random-s5,mix,random,5,946 578 575 966 795 697 900 874,8.32989,8.3366,
64,512,mix-zero-s5,mix,zero,5,0 0 0 0 0 0 0 0,8.32463,8.3322,
64,512,read-random-s6,read,random,6,960 753 200 464 779 862 418 152,8.24997,8.256,
64,512,write-random-s6,write,random,6,960 753 200 464 779 862 418 152,8.39318,8.3976,
64,512,mix-random-s6,mix,random,6,960 753 200 464 779 862 418 152,8.3277,8.3322,
64,512,mix-zero-s6,mix,zero,6,0 0 0 0 0 0 0 0,8.32991,8.336,
64,512,read-random-s7,read,random,7,946 288 361 782 314 163 467 774,8.2861,8.2896,
64,512,write-random-s7,write,random,7,946 288 361 782 314 163 467 774,8.39318,8.3984,
64,512,mix-random-s7,mix,random,7,946 288 361 782 314 163 467 774,8.32807,8.3306,
64,512,mix-zero-s7,mix,zero,7,0 0 0 0 0 0 0 0,8.33191,8.336,
64,512,read-random-s8,read,random,8,704 303 7 318 654 997 578 886,8.30275,8.3072,
64,512,write-random-s8,write,random,8,704 303 7 318 654 997 578 886,8.31247,8.318,
64,512,mix-random-s8,mix,random,8,704 303 7 318 654 997 578 886,8.3271,8.334,
64,512,mix-zero-s8,mix,zero,8,0 0 0 0 0 0 0 0,8.32999,8.3344,
64,512,read-random-s9,read,random,9,690 766 422 992 191 24 563 232,8.24998,8.256,
64,512,write-random-s9,write,random,9,690 766 422 992 191 24 563 232,8.31247,8.317,
64,512,mix-random-s9,mix,random,9,690 766 422 992 191 24 563 232,8.33056,8.3354,
64,512,mix-zero-s9,mix,zero,9,0 0 0 0 0 0 0 0,8.3287,8.331,
64,512,read-random-s10,read,random,10,704 589 849 502 175 511 21 794,8.35915,8.3632,
64,512,write-random-s10,write,random,10,704 589 849 502 175 511 21 794,8.45303,8.4576,
64,512,mix-random-s10,mix,random,10,704 589 849 502 175 511 21 794,8.3256,8.3306,
64,512,mix-zero-s10,mix,zero,10,0 0 0 0 0 0 0 0,8.32824,8.3298,
64,512,read-random-s11,read,random,11,690 412 752 808 670 514 100 132,8.24997,8.2528,
64,512,write-random-s11,write,random,11,690 412 752 808 670 514 100 132,8.33524,8.3384,
64,512,mix-random-s11,mix,random,11,690 412 752 808 670 514 100 132,8.32749,8.3334,
64,512,mix-zero-s11,mix,zero,11,0 0 0 0 0 0 0 0,8.3264,8.3332,
64,512,read-random-s12,read,random,12,682 301 342 216 539 173 119 639,8.27537,8.2784,
64,512,write-random-s12,write,random,12,682 301 342 216 539 173 119 639,8.31248,8.3176,
64,512,mix-random-s12,mix,random,12,682 301 342 216 539 173 119 639,8.32587,8.3344,
64,512,mix-zero-s12,mix,zero,12,0 0 0 0 0 0 0 0,8.32698,8.3314,
64,512,read-random-s13,read,random,13,728 764 247 518 42 848 6 481,8.24997,8.2512,
64,512,write-random-s13,write,random,13,728 764 247 518 42 848 6 481,8.33327,8.34,
64,512,mix-random-s13,mix,random,13,728 764 247 518 42 848 6 481,8.33113,8.3362,
64,512,mix-zero-s13,mix,zero,13,0 0 0 0 0 0 0 0,8.32765,8.331,
64,512,read-random-s14,read,random,14,682 591 512 16 58 695 544 531,8.24997,8.2536,
64,512,write-random-s14,write,random,14,682 591 512 16 58 695 544 531,8.36254,8.3664,
64,512,mix-random-s14,mix,random,14,682 591 512 16 58 695 544 531,8.33158,8.339,
64,512,mix-zero-s14,mix,zero,14,0 0 0 0 0 0 0 0,8.33015,8.3332,
64,512,read-random-s15,read,random,15,728 414 929 718 523 330 593 397,8.26443,8.267,
64,512,write-random-s15,write,random,15,728 414 929 718 523 330 593 397,8.31247,8.3184,
64,512,mix-random-s15,mix,random,15,728 414 929 718 523 330 593 397,8.32849,8.3364,
64,512,mix-zero-s15,mix,zero,15,0 0 0 0 0 0 0 0,8.3281,8.336,
64,512,read-random-s16,read,random,16,456 86 675 572 354 727 317 534,8.26316,8.2664,
64,512,write-random-s16,write,random,16,456 86 675 572 354 727 317 534,8.34089,8.3464,
64,512,mix-random-s16,mix,random,16,456 86 675 572 354 727 317 534,8.32781,8.336,
64,512,mix-zero-s16,mix,zero,16,0 0 0 0 0 0 0 0,8.33145,8.3346,
