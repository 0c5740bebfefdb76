entries,round_trip,case,op,start,seed,first_lines,interval,window_interval,problem
48,328,read-zero-s1,read,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
48,328,read-split1-s1,read,split1,1,0 1 0 1 0 1 0 1,8.0,8.0,
48,328,read-split2-s1,read,split2,1,0 2 0 2 0 2 0 2,8.0,8.0,
48,328,read-host-s1,read,host,1,0 1 2 3 4 5 6 7,8.0,8.0,
48,328,write-zero-s1,write,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
48,328,write-split1-s1,write,split1,1,0 1 0 1 0 1 0 1,8.0,8.0,
48,328,write-split2-s1,write,split2,1,0 2 0 2 0 2 0 2,8.0,8.0,
48,328,write-host-s1,write,host,1,0 1 2 3 4 5 6 7,8.0,8.0,
48,328,mix-zero-s1,mix,zero,1,0 0 0 0 0 0 0 0,7.29613,7.2982,
48,328,read-random-s1,read,random,1,984 576 878 544 910 497 433 611,8.0,8.0,
48,328,write-random-s1,write,random,1,984 576 878 544 910 497 433 611,8.0,8.0,
48,328,mix-random-s1,mix,random,1,984 576 878 544 910 497 433 611,7.30435,7.3052,
48,328,read-random-s2,read,random,2,938 755 409 54 926 22 919 401,8.0,8.0,
48,328,write-random-s2,write,random,2,938 755 409 54 926 22 919 401,8.0,8.0,
48,328,mix-random-s2,mix,random,2,938 755 409 54 926 22 919 401,7.30294,7.305,
48,328,mix-zero-s2,mix,zero,2,0 0 0 0 0 0 0 0,7.30003,7.304,
48,328,read-random-s3,read,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
48,328,write-random-s3,write,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
48,328,mix-random-s3,mix,random,3,984 290 56 744 431 1003 998 527,7.29912,7.2996,
48,328,mix-zero-s3,mix,zero,3,0 0 0 0 0 0 0 0,7.30044,7.3038,
48,328,read-random-s4,read,random,4,960 403 926 280 298 324 1013 244,8.0,8.0,
48,328,write-random-s4,write,random,4,960 403 926 280 298 324 1013 244,8.0,8.0,
48,328,mix-random-s4,mix,random,4,960 403 926 280 298 324 1013 244,7.30407,7.3018,
48,328,mix-zero-s4,mix,zero,4,0 0 0 0 0 0 0 0,7.30506,7.3046,
48,328,read-random-s5,read,random,5,946 578 575 966 795 697 900 874,8.0,8.0,
48,328,write-random-s5,write,random,5,946 578 575 966 795 697 900 874,8.0,8.0,
48,328,mix-random-s5,mix,random,5,946 578 575 966 795 697 900 874,7.29845,7.3018,
48,328,mix-zero-s5,mix,zero,5,0 0 0 0 0 0 0 0,7.30587,7.308,
48,328,read-random-s6,read,random,6,960 753 200 464 779 862 418 152,8.0,8.0,
48,328,write-random-s6,write,random,6,960 753 200 464 779 862 418 152,8.0,8.0,
48,328,mix-random-s6,mix,random,6,960 753 200 464 779 862 418 152,7.30092,7.3004,
48,328,mix-zero-s6,mix,zero,6,0 0 0 0 0 0 0 0,7.30052,7.3054,
48,328,read-random-s7,read,random,7,946 288 361 782 314 163 467 774,8.0,8.0,
48,328,write-random-s7,write,random,7,946 288 361 782 314 163 467 774,8.0,8.0,
48,328,mix-random-s7,mix,random,7,946 288 361 782 314 163 467 774,7.2999,7.3032,
48,328,mix-zero-s7,mix,zero,7,0 0 0 0 0 0 0 0,7.30386,7.3068,
48,328,read-random-s8,read,random,8,704 303 7 318 654 997 578 886,8.0,8.0,
48,328,write-random-s8,write,random,8,704 303 7 318 654 997 578 886,8.0,8.0,
48,328,mix-random-s8,mix,random,8,704 303 7 318 654 997 578 886,7.30381,7.302,
48,328,mix-zero-s8,mix,zero,8,0 0 0 0 0 0 0 0,7.30343,7.3034,
48,328,read-random-s9,read,random,9,690 766 422 992 191 24 563 232,8.0,8.0,
48,328,write-random-s9,write,random,9,690 766 422 992 191 24 563 232,8.0,8.0,
48,328,mix-random-s9,mix,random,9,690 766 422 992 191 24 563 232,7.29866,7.3008,
48,328,mix-zero-s9,mix,zero,9,0 0 0 0 0 0 0 0,7.30509,7.3054,
48,328,read-random-s10,read,random,10,704 589 849 502 175 511 21 794,8.0,8.0,
48,328,write-random-s10,write,random,10,704 589 849 502 175 511 21 794,8.0,8.0,
48,328,mix-random-s10,mix,random,10,704 589 849 502 175 511 21 794,7.30613,7.3074,
48,328,mix-zero-s10,mix,zero,10,0 0 0 0 0 0 0 0,7.30093,7.303,
48,328,read-random-s11,read,random,11,690 412 752 808 670 514 100 132,8.0,8.0,
48,328,write-random-s11,write,random,11,690 412 752 808 670 514 100 132,8.0,8.0,
48,328,mix-random-s11,mix,random,11,690 412 752 808 670 514 100 132,7.30428,7.3082,
48,328,mix-zero-s11,mix,zero,11,0 0 0 0 0 0 0 0,7.30355,7.3058,
48,328,read-random-s12,read,random,12,682 301 342 216 539 173 119 639,8.0,8.0,
48,328,write-random-s12,write,random,12,682 301 342 216 539 173 119 639,8.0,8.0,
48,328,mix-random-s12,mix,random,12,682 301 342 216 539 173 119 639,7.29984,7.2984,
48,328,mix-zero-s12,mix,zero,12,0 0 0 0 0 0 0 0,7.3047,7.3092,
48,328,read-random-s13,read,random,13,728 764 247 518 42 848 6 481,8.0,8.0,
48,328,write-random-s13,write,random,13,728 764 247 518 42 848 6 481,8.0,8.0,
48,328,mix-random-s13,mix,random,13,728 764 247 518 42 848 6 481,7.30368,7.3028,
48,328,mix-zero-s13,mix,zero,13,0 0 0 0 0 0 0 0,7.30801,7.3062,
48,328,read-random-s14,read,random,14,682 591 512 16 58 695 544 531,8.0,8.0,
48,328,write-random-s14,write,random,14,682 591 512 16 58 695 544 531,8.0,8.0,
48,328,mix-random-s14,mix,random,14,682 591 512 16 58 695 544 531,7.30576,7.3078,
48,328,mix-zero-s14,mix,zero,14,0 0 0 0 0 0 0 0,7.31104,7.3056,
48,328,read-random-s15,read,random,15,728 414 929 718 523 330 593 397,8.0,8.0,
48,328,write-random-s15,write,random,15,728 414 929 718 523 330 593 397,8.0,8.0,
48,328,mix-random-s15,mix,random,15,728 414 929 718 523 330 593 397,7.30406,7.304,
48,328,mix-zero-s15,mix,zero,15,0 0 0 0 0 0 0 0,7.3051,7.3058,
48,328,read-random-s16,read,random,16,456 86 675 572 354 727 317 534,8.0,8.0,
48,328,write-random-s16,write,random,16,456 86 675 572 354 727 317 534,8.0,8.0,
48,328,mix-random-s16,mix,random,16,456 86 675 572 354 727 317 534,7.30641,7.3084,
48,328,mix-zero-s16,mix,zero,16,0 0 0 0 0 0 0 0,7.30065,7.3044,
48,336,read-zero-s1,read,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
48,336,read-split1-s1,read,split1,1,0 1 0 1 0 1 0 1,8.0,8.0,
48,336,read-split2-s1,read,split2,1,0 2 0 2 0 2 0 2,8.0,8.0,
48,336,read-host-s1,read,host,1,0 1 2 3 4 5 6 7,8.0,8.0,
48,336,write-zero-s1,write,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
48,336,write-split1-s1,write,split1,1,0 1 0 1 0 1 0 1,8.0,8.0,
48,336,write-split2-s1,write,split2,1,0 2 0 2 0 2 0 2,8.0,8.0,
48,336,write-host-s1,write,host,1,0 1 2 3 4 5 6 7,8.0,8.0,
48,336,mix-zero-s1,mix,zero,1,0 0 0 0 0 0 0 0,7.45877,7.46,
48,336,read-random-s1,read,random,1,984 576 878 544 910 497 433 611,8.0,8.0,
48,336,write-random-s1,write,random,1,984 576 878 544 910 497 433 611,8.0,8.0,
48,336,mix-random-s1,mix,random,1,984 576 878 544 910 497 433 611,7.46155,7.461,
48,336,read-random-s2,read,random,2,938 755 409 54 926 22 919 401,8.0,8.0,
48,336,write-random-s2,write,random,2,938 755 409 54 926 22 919 401,8.0,8.0,
48,336,mix-random-s2,mix,random,2,938 755 409 54 926 22 919 401,7.46037,7.4604,
48,336,mix-zero-s2,mix,zero,2,0 0 0 0 0 0 0 0,7.46467,7.4662,
48,336,read-random-s3,read,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
48,336,write-random-s3,write,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
48,336,mix-random-s3,mix,random,3,984 290 56 744 431 1003 998 527,7.46024,7.4602,
48,336,mix-zero-s3,mix,zero,3,0 0 0 0 0 0 0 0,7.4658,7.4694,
48,336,read-random-s4,read,random,4,960 403 926 280 298 324 1013 244,8.0,8.0,
48,336,write-random-s4,write,random,4,960 403 926 280 298 324 1013 244,8.0,8.0,
48,336,mix-random-s4,mix,random,4,960 403 926 280 298 324 1013 244,7.46067,7.4624,
48,336,mix-zero-s4,mix,zero,4,0 0 0 0 0 0 0 0,7.46133,7.462,
48,336,read-random-s5,read,random,5,946 578 575 966 795 697 900 874,8.0,8.0,
48,336,write-random-s5,write,random,5,946 578 575 966 795 697 900 874,8.0,8.0,
48,336,mix-random-s5,mix,random,5,946 578 575 966 795 697 900 874,7.46091,7.4716,
48,336,mix-zero-s5,mix,zero,5,0 0 0 0 0 0 0 0,7.46766,7.4722,
48,336,read-random-s6,read,random,6,960 753 200 464 779 862 418 152,8.0,8.0,
48,336,write-random-s6,write,random,6,960 753 200 464 779 862 418 152,8.0,8.0,
48,336,mix-random-s6,mix,random,6,960 753 200 464 779 862 418 152,7.46533,7.4636,
48,336,mix-zero-s6,mix,zero,6,0 0 0 0 0 0 0 0,7.46095,7.462,
48,336,read-random-s7,read,random,7,946 288 361 782 314 163 467 774,8.0,8.0,
48,336,write-random-s7,write,random,7,946 288 361 782 314 163 467 774,8.0,8.0,
48,336,mix-random-s7,mix,random,7,946 288 361 782 314 163 467 774,7.46289,7.4684,
48,336,mix-zero-s7,mix,zero,7,0 0 0 0 0 0 0 0,7.45826,7.4594,
48,336,read-random-s8,read,random,8,704 303 7 318 654 997 578 886,8.0,8.0,
48,336,write-random-s8,write,random,8,704 303 7 318 654 997 578 886,8.0,8.0,
48,336,mix-random-s8,mix,random,8,704 303 7 318 654 997 578 886,7.46314,7.4636,
48,336,mix-zero-s8,mix,zero,8,0 0 0 0 0 0 0 0,7.45944,7.4616,
48,336,read-random-s9,read,random,9,690 766 422 992 191 24 563 232,8.0,8.0,
48,336,write-random-s9,write,random,9,690 766 422 992 191 24 563 232,8.0,8.0,
48,336,mix-random-s9,mix,random,9,690 766 422 992 191 24 563 232,7.4671,7.4654,
48,336,mix-zero-s9,mix,zero,9,0 0 0 0 0 0 0 0,7.45938,7.4602,
48,336,read-random-s10,read,random,10,704 589 849 502 175 511 21 794,8.0,8.0,
48,336,write-random-s10,write,random,10,704 589 849 502 175 511 21 794,8.0,8.0,
48,336,mix-random-s10,mix,random,10,704 589 849 502 175 511 21 794,7.45935,7.4578,
48,336,mix-zero-s10,mix,zero,10,0 0 0 0 0 0 0 0,7.46798,7.4712,
48,336,read-random-s11,read,random,11,690 412 752 808 670 514 100 132,8.0,8.0,
48,336,write-random-s11,write,random,11,690 412 752 808 670 514 100 132,8.0,8.0,
48,336,mix-random-s11,mix,random,11,690 412 752 808 670 514 100 132,7.47059,7.4712,
48,336,mix-zero-s11,mix,zero,11,0 0 0 0 0 0 0 0,7.46443,7.4604,
48,336,read-random-s12,read,random,12,682 301 342 216 539 173 119 639,8.0,8.0,
48,336,write-random-s12,write,random,12,682 301 342 216 539 173 119 639,8.0,8.0,
48,336,mix-random-s12,mix,random,12,682 301 342 216 539 173 119 639,7.46183,7.4626,
48,336,mix-zero-s12,mix,zero,12,0 0 0 0 0 0 0 0,7.46724,7.4712,
48,336,read-random-s13,read,random,13,728 764 247 518 42 848 6 481,8.0,8.0,
48,336,write-random-s13,write,random,13,728 764 247 518 42 848 6 481,8.0,8.0,
48,336,mix-random-s13,mix,random,13,728 764 247 518 42 848 6 481,7.465,7.4644,
48,336,mix-zero-s13,mix,zero,13,0 0 0 0 0 0 0 0,7.46742,7.4662,
48,336,read-random-s14,read,random,14,682 591 512 16 58 695 544 531,8.0,8.0,
48,336,write-random-s14,write,random,14,682 591 512 16 58 695 544 531,8.0,8.0,
48,336,mix-random-s14,mix,random,14,682 591 512 16 58 695 544 531,7.46708,7.4654,
48,336,mix-zero-s14,mix,zero,14,0 0 0 0 0 0 0 0,7.45957,7.4618,
48,336,read-random-s15,read,random,15,728 414 929 718 523 330 593 397,8.0,8.0,
48,336,write-random-s15,write,random,15,728 414 929 718 523 330 593 397,8.0,8.0,
48,336,mix-random-s15,mix,random,15,728 414 929 718 523 330 593 397,7.46067,7.4582,
48,336,mix-zero-s15,mix,zero,15,0 0 0 0 0 0 0 0,7.45879,7.463,
48,336,read-random-s16,read,random,16,456 86 675 572 354 727 317 534,8.0,8.0,
48,336,write-random-s16,write,random,16,456 86 675 572 354 727 317 534,8.0,8.0,
48,336,mix-random-s16,mix,random,16,456 86 675 572 354 727 317 534,7.45963,7.4628,
48,336,mix-zero-s16,mix,zero,16,0 0 0 0 0 0 0 0,7.45876,7.4634,
48,340,read-zero-s1,read,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
48,340,read-split1-s1,read,split1,1,0 1 0 1 0 1 0 1,8.0,8.0,
48,340,read-split2-s1,read,split2,1,0 2 0 2 0 2 0 2,8.0,8.0,
48,340,read-host-s1,read,host,1,0 1 2 3 4 5 6 7,8.0,8.0,
48,340,write-zero-s1,write,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
48,340,write-split1-s1,write,split1,1,0 1 0 1 0 1 0 1,8.0,8.0,
48,340,write-split2-s1,write,split2,1,0 2 0 2 0 2 0 2,8.0,8.0,
48,340,write-host-s1,write,host,1,0 1 2 3 4 5 6 7,8.0,8.0,
48,340,mix-zero-s1,mix,zero,1,0 0 0 0 0 0 0 0,7.54132,7.5368,
48,340,read-random-s1,read,random,1,984 576 878 544 910 497 433 611,8.0,8.0,
48,340,write-random-s1,write,random,1,984 576 878 544 910 497 433 611,8.0,8.0,
48,340,mix-random-s1,mix,random,1,984 576 878 544 910 497 433 611,7.54692,7.5482,
48,340,read-random-s2,read,random,2,938 755 409 54 926 22 919 401,8.0,8.0,
48,340,write-random-s2,write,random,2,938 755 409 54 926 22 919 401,8.0,8.0,
48,340,mix-random-s2,mix,random,2,938 755 409 54 926 22 919 401,7.54502,7.5432,
48,340,mix-zero-s2,mix,zero,2,0 0 0 0 0 0 0 0,7.54269,7.5434,
48,340,read-random-s3,read,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
48,340,write-random-s3,write,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
48,340,mix-random-s3,mix,random,3,984 290 56 744 431 1003 998 527,7.54035,7.542,
48,340,mix-zero-s3,mix,zero,3,0 0 0 0 0 0 0 0,7.54684,7.5484,
48,340,read-random-s4,read,random,4,960 403 926 280 298 324 1013 244,8.0,8.0,
48,340,write-random-s4,write,random,4,960 403 926 280 298 324 1013 244,8.0,8.0,
48,340,mix-random-s4,mix,random,4,960 403 926 280 298 324 1013 244,7.54134,7.5408,
48,340,mix-zero-s4,mix,zero,4,0 0 0 0 0 0 0 0,7.54863,7.5478,
48,340,read-random-s5,read,random,5,946 578 575 966 795 697 900 874,8.0,8.0,
48,340,write-random-s5,write,random,5,946 578 575 966 795 697 900 874,8.0,8.0,
48,340,mix-random-s5,mix,random,5,946 578 575 966 795 697 900 874,7.53798,7.5454,
48,340,mix-zero-s5,mix,zero,5,0 0 0 0 0 0 0 0,7.54305,7.549,
48,340,read-random-s6,read,random,6,960 753 200 464 779 862 418 152,8.0,8.0,
48,340,write-random-s6,write,random,6,960 753 200 464 779 862 418 152,8.0,8.0,
48,340,mix-random-s6,mix,random,6,960 753 200 464 779 862 418 152,7.5383,7.54,
48,340,mix-zero-s6,mix,zero,6,0 0 0 0 0 0 0 0,7.53658,7.5402,
48,340,read-random-s7,read,random,7,946 288 361 782 314 163 467 774,8.0,8.0,
48,340,write-random-s7,write,random,7,946 288 361 782 314 163 467 774,8.0,8.0,
48,340,mix-random-s7,mix,random,7,946 288 361 782 314 163 467 774,7.54826,7.5524,
48,340,mix-zero-s7,mix,zero,7,0 0 0 0 0 0 0 0,7.54178,7.5448,
48,340,read-random-s8,read,random,8,704 303 7 318 654 997 578 886,8.0,8.0,
48,340,write-random-s8,write,random,8,704 303 7 318 654 997 578 886,8.0,8.0,
48,340,mix-random-s8,mix,random,8,704 303 7 318 654 997 578 886,7.54556,7.5448,
48,340,mix-zero-s8,mix,zero,8,0 0 0 0 0 0 0 0,7.54079,7.5448,
48,340,read-random-s9,read,random,9,690 766 422 992 191 24 563 232,8.0,8.0,
48,340,write-random-s9,write,random,9,690 766 422 992 191 24 563 232,8.0,8.0,
48,340,mix-random-s9,mix,random,9,690 766 422 992 191 24 563 232,7.53735,7.5378,
48,340,mix-zero-s9,mix,zero,9,0 0 0 0 0 0 0 0,7.54397,7.5446,
48,340,read-random-s10,read,random,10,704 589 849 502 175 511 21 794,8.0,8.0,
48,340,write-random-s10,write,random,10,704 589 849 502 175 511 21 794,8.0,8.0,
48,340,mix-random-s10,mix,random,10,704 589 849 502 175 511 21 794,7.54071,7.5408,
48,340,mix-zero-s10,mix,zero,10,0 0 0 0 0 0 0 0,7.54611,7.548,
48,340,read-random-s11,read,random,11,690 412 752 808 670 514 100 132,8.0,8.0,
48,340,write-random-s11,write,random,11,690 412 752 808 670 514 100 132,8.0,8.0,
48,340,mix-random-s11,mix,random,11,690 412 752 808 670 514 100 132,7.54481,7.5474,
48,340,mix-zero-s11,mix,zero,11,0 0 0 0 0 0 0 0,7.54626,7.5514,
48,340,read-random-s12,read,random,12,682 301 342 216 539 173 119 639,8.0,8.0,
48,340,write-random-s12,write,random,12,682 301 342 216 539 173 119 639,8.0,8.0,
48,340,mix-random-s12,mix,random,12,682 301 342 216 539 173 119 639,7.54392,7.547,
48,340,mix-zero-s12,mix,zero,12,0 0 0 0 0 0 0 0,7.54379,7.548,
48,340,read-random-s13,read,random,13,728 764 247 518 42 848 6 481,8.0,8.0,
48,340,write-random-s13,write,random,13,728 764 247 518 42 848 6 481,8.0,8.0,
48,340,mix-random-s13,mix,random,13,728 764 247 518 42 848 6 481,7.54467,7.5468,
48,340,mix-zero-s13,mix,zero,13,0 0 0 0 0 0 0 0,7.54602,7.5426,
48,340,read-random-s14,read,random,14,682 591 512 16 58 695 544 531,8.0,8.0,
48,340,write-random-s14,write,random,14,682 591 512 16 58 695 544 531,8.00004,8.0,
48,340,mix-random-s14,mix,random,14,682 591 512 16 58 695 544 531,7.53703,7.5392,
48,340,mix-zero-s14,mix,zero,14,0 0 0 0 0 0 0 0,7.5456,7.5442,
48,340,read-random-s15,read,random,15,728 414 929 718 523 330 593 397,8.0,8.0,
48,340,write-random-s15,write,random,15,728 414 929 718 523 330 593 397,8.0,8.0,
48,340,mix-random-s15,mix,random,15,728 414 929 718 523 330 593 397,7.5388,7.5408,
48,340,mix-zero-s15,mix,zero,15,0 0 0 0 0 0 0 0,7.54192,7.5426,
48,340,read-random-s16,read,random,16,456 86 675 572 354 727 317 534,8.0,8.0,
48,340,write-random-s16,write,random,16,456 86 675 572 354 727 317 534,8.0,8.0,
48,340,mix-random-s16,mix,random,16,456 86 675 572 354 727 317 534,7.53637,7.539,
48,340,mix-zero-s16,mix,zero,16,0 0 0 0 0 0 0 0,7.5443,7.5522,
48,344,read-zero-s1,read,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
48,344,read-split1-s1,read,split1,1,0 1 0 1 0 1 0 1,8.0,8.0,
48,344,read-split2-s1,read,split2,1,0 2 0 2 0 2 0 2,8.0,8.0,
48,344,read-host-s1,read,host,1,0 1 2 3 4 5 6 7,8.0,8.0,
48,344,write-zero-s1,write,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
48,344,write-split1-s1,write,split1,1,0 1 0 1 0 1 0 1,8.00016,8.0,
48,344,write-split2-s1,write,split2,1,0 2 0 2 0 2 0 2,8.0,8.0,
48,344,write-host-s1,write,host,1,0 1 2 3 4 5 6 7,8.0,8.0,
48,344,mix-zero-s1,mix,zero,1,0 0 0 0 0 0 0 0,7.62268,7.6254,
48,344,read-random-s1,read,random,1,984 576 878 544 910 497 433 611,8.0,8.0,
48,344,write-random-s1,write,random,1,984 576 878 544 910 497 433 611,8.0,8.0,
48,344,mix-random-s1,mix,random,1,984 576 878 544 910 497 433 611,7.62785,7.6304,
48,344,read-random-s2,read,random,2,938 755 409 54 926 22 919 401,8.0,8.0,
48,344,write-random-s2,write,random,2,938 755 409 54 926 22 919 401,8.00004,8.0,
48,344,mix-random-s2,mix,random,2,938 755 409 54 926 22 919 401,7.6191,7.6186,
48,344,mix-zero-s2,mix,zero,2,0 0 0 0 0 0 0 0,7.61638,7.6196,
48,344,read-random-s3,read,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
48,344,write-random-s3,write,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
48,344,mix-random-s3,mix,random,3,984 290 56 744 431 1003 998 527,7.6214,7.6236,
48,344,mix-zero-s3,mix,zero,3,0 0 0 0 0 0 0 0,7.62517,7.6254,
48,344,read-random-s4,read,random,4,960 403 926 280 298 324 1013 244,8.0,8.0,
48,344,write-random-s4,write,random,4,960 403 926 280 298 324 1013 244,8.0,8.0,
48,344,mix-random-s4,mix,random,4,960 403 926 280 298 324 1013 244,7.62449,7.6306,
48,344,mix-zero-s4,mix,zero,4,0 0 0 0 0 0 0 0,7.62509,7.6288,
48,344,read-random-s5,read,random,5,946 578 575 966 795 697 900 874,8.0,8.0,
48,344,write-random-s5,write,random,5,946 578 575 966 795 697 900 874,8.0,8.0,
48,344,mix-random-s5,mix,random,5,946 578 575 966 795 697 900 874,7.62306,7.629,
48,344,mix-zero-s5,mix,zero,5,0 0 0 0 0 0 0 0,7.63039,7.6324,
48,344,read-random-s6,read,random,6,960 753 200 464 779 862 418 152,8.0,8.0,
48,344,write-random-s6,write,random,6,960 753 200 464 779 862 418 152,8.0,8.0,
48,344,mix-random-s6,mix,random,6,960 753 200 464 779 862 418 152,7.62209,7.6246,
48,344,mix-zero-s6,mix,zero,6,0 0 0 0 0 0 0 0,7.61576,7.6204,
48,344,read-random-s7,read,random,7,946 288 361 782 314 163 467 774,8.0,8.0,
48,344,write-random-s7,write,random,7,946 288 361 782 314 163 467 774,8.0,8.0,
48,344,mix-random-s7,mix,random,7,946 288 361 782 314 163 467 774,7.62599,7.6244,
48,344,mix-zero-s7,mix,zero,7,0 0 0 0 0 0 0 0,7.62403,7.6258,
48,344,read-random-s8,read,random,8,704 303 7 318 654 997 578 886,8.0,8.0,
48,344,write-random-s8,write,random,8,704 303 7 318 654 997 578 886,8.0,8.0,
48,344,mix-random-s8,mix,random,8,704 303 7 318 654 997 578 886,7.62877,7.6274,
48,344,mix-zero-s8,mix,zero,8,0 0 0 0 0 0 0 0,7.6205,7.6224,
48,344,read-random-s9,read,random,9,690 766 422 992 191 24 563 232,8.0,8.0,
48,344,write-random-s9,write,random,9,690 766 422 992 191 24 563 232,8.0,8.0,
48,344,mix-random-s9,mix,random,9,690 766 422 992 191 24 563 232,7.62291,7.6246,
48,344,mix-zero-s9,mix,zero,9,0 0 0 0 0 0 0 0,7.61832,7.6204,
48,344,read-random-s10,read,random,10,704 589 849 502 175 511 21 794,8.0,8.0,
48,344,write-random-s10,write,random,10,704 589 849 502 175 511 21 794,8.0,8.0,
48,344,mix-random-s10,mix,random,10,704 589 849 502 175 511 21 794,7.62169,7.6222,
48,344,mix-zero-s10,mix,zero,10,0 0 0 0 0 0 0 0,7.62154,7.6246,
48,344,read-random-s11,read,random,11,690 412 752 808 670 514 100 132,8.0,8.0,
48,344,write-random-s11,write,random,11,690 412 752 808 670 514 100 132,8.0,8.0,
48,344,mix-random-s11,mix,random,11,690 412 752 808 670 514 100 132,7.62522,7.6256,
48,344,mix-zero-s11,mix,zero,11,0 0 0 0 0 0 0 0,7.62461,7.6284,
48,344,read-random-s12,read,random,12,682 301 342 216 539 173 119 639,8.0,8.0,
48,344,write-random-s12,write,random,12,682 301 342 216 539 173 119 639,8.0,8.0,
48,344,mix-random-s12,mix,random,12,682 301 342 216 539 173 119 639,7.62147,7.621,
48,344,mix-zero-s12,mix,zero,12,0 0 0 0 0 0 0 0,7.61809,7.6236,
48,344,read-random-s13,read,random,13,728 764 247 518 42 848 6 481,8.0,8.0,
48,344,write-random-s13,write,random,13,728 764 247 518 42 848 6 481,8.0,8.0,
48,344,mix-random-s13,mix,random,13,728 764 247 518 42 848 6 481,7.62117,7.6246,
48,344,mix-zero-s13,mix,zero,13,0 0 0 0 0 0 0 0,7.62619,7.6274,
48,344,read-random-s14,read,random,14,682 591 512 16 58 695 544 531,8.0,8.0,
48,344,write-random-s14,write,random,14,682 591 512 16 58 695 544 531,8.00004,8.0,
48,344,mix-random-s14,mix,random,14,682 591 512 16 58 695 544 531,7.62017,7.6218,
48,344,mix-zero-s14,mix,zero,14,0 0 0 0 0 0 0 0,7.61993,7.6242,
48,344,read-random-s15,read,random,15,728 414 929 718 523 330 593 397,8.0,8.0,
48,344,write-random-s15,write,random,15,728 414 929 718 523 330 593 397,8.0,8.0,
48,344,mix-random-s15,mix,random,15,728 414 929 718 523 330 593 397,7.62956,7.629,
48,344,mix-zero-s15,mix,zero,15,0 0 0 0 0 0 0 0,7.62235,7.6228,
48,344,read-random-s16,read,random,16,456 86 675 572 354 727 317 534,8.0,8.0,
48,344,write-random-s16,write,random,16,456 86 675 572 354 727 317 534,8.0,8.0,
48,344,mix-random-s16,mix,random,16,456 86 675 572 354 727 317 534,7.62299,7.6258,
48,344,mix-zero-s16,mix,zero,16,0 0 0 0 0 0 0 0,7.62443,7.626,
48,352,read-zero-s1,read,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
48,352,read-split1-s1,read,split1,1,0 1 0 1 0 1 0 1,8.0,8.0,
48,352,read-split2-s1,read,split2,1,0 2 0 2 0 2 0 2,8.0,8.0,
48,352,read-host-s1,read,host,1,0 1 2 3 4 5 6 7,8.0,8.0,
48,352,write-zero-s1,write,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
48,352,write-split1-s1,write,split1,1,0 1 0 1 0 1 0 1,8.00002,8.004,
48,352,write-split2-s1,write,split2,1,0 2 0 2 0 2 0 2,8.00008,8.0048,
48,352,write-host-s1,write,host,1,0 1 2 3 4 5 6 7,8.01963,8.0184,
48,352,mix-zero-s1,mix,zero,1,0 0 0 0 0 0 0 0,7.78371,7.7832,
48,352,read-random-s1,read,random,1,984 576 878 544 910 497 433 611,8.0,8.0,
48,352,write-random-s1,write,random,1,984 576 878 544 910 497 433 611,8.00001,8.0024,
48,352,mix-random-s1,mix,random,1,984 576 878 544 910 497 433 611,7.785,7.7842,
48,352,read-random-s2,read,random,2,938 755 409 54 926 22 919 401,8.0,8.0,
48,352,write-random-s2,write,random,2,938 755 409 54 926 22 919 401,8.0,8.0,
48,352,mix-random-s2,mix,random,2,938 755 409 54 926 22 919 401,7.7879,7.7882,
48,352,mix-zero-s2,mix,zero,2,0 0 0 0 0 0 0 0,7.78355,7.7826,
48,352,read-random-s3,read,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
48,352,write-random-s3,write,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
48,352,mix-random-s3,mix,random,3,984 290 56 744 431 1003 998 527,7.78053,7.7828,
48,352,mix-zero-s3,mix,zero,3,0 0 0 0 0 0 0 0,7.78708,7.7856,
48,352,read-random-s4,read,random,4,960 403 926 280 298 324 1013 244,8.0,8.0,
48,352,write-random-s4,write,random,4,960 403 926 280 298 324 1013 244,8.0,8.0,
48,352,mix-random-s4,mix,random,4,960 403 926 280 298 324 1013 244,7.77902,7.7844,
48,352,mix-zero-s4,mix,zero,4,0 0 0 0 0 0 0 0,7.78323,7.7858,
48,352,read-random-s5,read,random,5,946 578 575 966 795 697 900 874,8.0,8.0,
48,352,write-random-s5,write,random,5,946 578 575 966 795 697 900 874,8.0,8.0,
48,352,mix-random-s5,mix,random,5,946 578 575 966 795 697 900 874,7.78163,7.7868,
48,352,mix-zero-s5,mix,zero,5,0 0 0 0 0 0 0 0,7.78604,7.7856,
48,352,read-random-s6,read,random,6,960 753 200 464 779 862 418 152,8.0,8.0,
48,352,write-random-s6,write,random,6,960 753 200 464 779 862 418 152,8.0,8.0,
48,352,mix-random-s6,mix,random,6,960 753 200 464 779 862 418 152,7.7838,7.783,
48,352,mix-zero-s6,mix,zero,6,0 0 0 0 0 0 0 0,7.78192,7.7834,
48,352,read-random-s7,read,random,7,946 288 361 782 314 163 467 774,8.0,8.0,
48,352,write-random-s7,write,random,7,946 288 361 782 314 163 467 774,8.0,8.0,
48,352,mix-random-s7,mix,random,7,946 288 361 782 314 163 467 774,7.78228,7.783,
48,352,mix-zero-s7,mix,zero,7,0 0 0 0 0 0 0 0,7.78039,7.7854,
48,352,read-random-s8,read,random,8,704 303 7 318 654 997 578 886,8.0,8.0,
48,352,write-random-s8,write,random,8,704 303 7 318 654 997 578 886,8.00018,8.0,
48,352,mix-random-s8,mix,random,8,704 303 7 318 654 997 578 886,7.78559,7.7866,
48,352,mix-zero-s8,mix,zero,8,0 0 0 0 0 0 0 0,7.78061,7.785,
48,352,read-random-s9,read,random,9,690 766 422 992 191 24 563 232,8.0,8.0,
48,352,write-random-s9,write,random,9,690 766 422 992 191 24 563 232,8.0,8.0,
48,352,mix-random-s9,mix,random,9,690 766 422 992 191 24 563 232,7.78357,7.786,
48,352,mix-zero-s9,mix,zero,9,0 0 0 0 0 0 0 0,7.78551,7.7864,
48,352,read-random-s10,read,random,10,704 589 849 502 175 511 21 794,8.0,8.0,
48,352,write-random-s10,write,random,10,704 589 849 502 175 511 21 794,8.0,8.0,
48,352,mix-random-s10,mix,random,10,704 589 849 502 175 511 21 794,7.78661,7.7878,
48,352,mix-zero-s10,mix,zero,10,0 0 0 0 0 0 0 0,7.78162,7.7882,
48,352,read-random-s11,read,random,11,690 412 752 808 670 514 100 132,8.0,8.0,
48,352,write-random-s11,write,random,11,690 412 752 808 670 514 100 132,8.00013,8.0024,
48,352,mix-random-s11,mix,random,11,690 412 752 808 670 514 100 132,7.79052,7.789,
48,352,mix-zero-s11,mix,zero,11,0 0 0 0 0 0 0 0,7.78249,7.7844,
48,352,read-random-s12,read,random,12,682 301 342 216 539 173 119 639,8.0,8.0,
48,352,write-random-s12,write,random,12,682 301 342 216 539 173 119 639,8.00031,8.0008,
48,352,mix-random-s12,mix,random,12,682 301 342 216 539 173 119 639,7.77721,7.78,
48,352,mix-zero-s12,mix,zero,12,0 0 0 0 0 0 0 0,7.78169,7.7876,
48,352,read-random-s13,read,random,13,728 764 247 518 42 848 6 481,8.0,8.0,
48,352,write-random-s13,write,random,13,728 764 247 518 42 848 6 481,8.00001,8.0024,
48,352,mix-random-s13,mix,random,13,728 764 247 518 42 848 6 481,7.78615,7.785,
48,352,mix-zero-s13,mix,zero,13,0 0 0 0 0 0 0 0,7.78425,7.7818,
48,352,read-random-s14,read,random,14,682 591 512 16 58 695 544 531,8.0,8.0,
48,352,write-random-s14,write,random,14,682 591 512 16 58 695 544 531,8.00002,8.0024,
48,352,mix-random-s14,mix,random,14,682 591 512 16 58 695 544 531,7.77989,7.78,
48,352,mix-zero-s14,mix,zero,14,0 0 0 0 0 0 0 0,7.78379,7.7864,
48,352,read-random-s15,read,random,15,728 414 929 718 523 330 593 397,8.0,8.0,
48,352,write-random-s15,write,random,15,728 414 929 718 523 330 593 397,8.0001,8.0024,
48,352,mix-random-s15,mix,random,15,728 414 929 718 523 330 593 397,7.78361,7.7862,
48,352,mix-zero-s15,mix,zero,15,0 0 0 0 0 0 0 0,7.78416,7.7852,
48,352,read-random-s16,read,random,16,456 86 675 572 354 727 317 534,8.0,8.0,
48,352,write-random-s16,write,random,16,456 86 675 572 354 727 317 534,8.00001,8.0008,
48,352,mix-random-s16,mix,random,16,456 86 675 572 354 727 317 534,7.7814,7.7844,
48,352,mix-zero-s16,mix,zero,16,0 0 0 0 0 0 0 0,7.7885,7.7946,
48,360,read-zero-s1,read,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
48,360,read-split1-s1,read,split1,1,0 1 0 1 0 1 0 1,8.0,8.0,
48,360,read-split2-s1,read,split2,1,0 2 0 2 0 2 0 2,8.0,8.0,
48,360,read-host-s1,read,host,1,0 1 2 3 4 5 6 7,8.0,8.0,
48,360,write-zero-s1,write,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
48,360,write-split1-s1,write,split1,1,0 1 0 1 0 1 0 1,8.02779,8.028,
48,360,write-split2-s1,write,split2,1,0 2 0 2 0 2 0 2,8.00002,8.0,
48,360,write-host-s1,write,host,1,0 1 2 3 4 5 6 7,8.0,8.0008,
48,360,mix-zero-s1,mix,zero,1,0 0 0 0 0 0 0 0,7.93977,7.9412,
48,360,read-random-s1,read,random,1,984 576 878 544 910 497 433 611,8.0,8.0,
48,360,write-random-s1,write,random,1,984 576 878 544 910 497 433 611,8.00032,8.0048,
48,360,mix-random-s1,mix,random,1,984 576 878 544 910 497 433 611,7.94596,7.9444,
48,360,read-random-s2,read,random,2,938 755 409 54 926 22 919 401,8.0,8.0,
48,360,write-random-s2,write,random,2,938 755 409 54 926 22 919 401,8.0,8.0,
48,360,mix-random-s2,mix,random,2,938 755 409 54 926 22 919 401,7.94122,7.9436,
48,360,mix-zero-s2,mix,zero,2,0 0 0 0 0 0 0 0,7.94479,7.9454,
48,360,read-random-s3,read,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
48,360,write-random-s3,write,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
48,360,mix-random-s3,mix,random,3,984 290 56 744 431 1003 998 527,7.94563,7.9464,
48,360,mix-zero-s3,mix,zero,3,0 0 0 0 0 0 0 0,7.9448,7.9488,
48,360,read-random-s4,read,random,4,960 403 926 280 298 324 1013 244,8.0,8.0,
48,360,write-random-s4,write,random,4,960 403 926 280 298 324 1013 244,8.0,8.0,
48,360,mix-random-s4,mix,random,4,960 403 926 280 298 324 1013 244,7.94397,7.9466,
48,360,mix-zero-s4,mix,zero,4,0 0 0 0 0 0 0 0,7.94864,7.9504,
48,360,read-random-s5,read,random,5,946 578 575 966 795 697 900 874,8.0,8.0,
48,360,write-random-s5,write,random,5,946 578 575 966 795 697 900 874,8.00144,8.0,
48,360,mix-random-s5,mix,random,5,946 578 575 966 795 697 900 874,7.94606,7.952,
48,360,mix-zero-s5,mix,zero,5,0 0 0 0 0 0 0 0,7.94509,7.9474,
48,360,read-random-s6,read,random,6,960 753 200 464 779 862 418 152,8.0,8.0,
48,360,write-random-s6,write,random,6,960 753 200 464 779 862 418 152,8.0,8.0,
48,360,mix-random-s6,mix,random,6,960 753 200 464 779 862 418 152,7.94258,7.9442,
48,360,mix-zero-s6,mix,zero,6,0 0 0 0 0 0 0 0,7.94679,7.9456,
48,360,read-random-s7,read,random,7,946 288 361 782 314 163 467 774,8.0,8.0,
48,360,write-random-s7,write,random,7,946 288 361 782 314 163 467 774,8.03986,8.04,
48,360,mix-random-s7,mix,random,7,946 288 361 782 314 163 467 774,7.945,7.9492,
48,360,mix-zero-s7,mix,zero,7,0 0 0 0 0 0 0 0,7.94258,7.9468,
48,360,read-random-s8,read,random,8,704 303 7 318 654 997 578 886,8.0,8.0,
48,360,write-random-s8,write,random,8,704 303 7 318 654 997 578 886,8.0,8.0,
48,360,mix-random-s8,mix,random,8,704 303 7 318 654 997 578 886,7.94601,7.947,
48,360,mix-zero-s8,mix,zero,8,0 0 0 0 0 0 0 0,7.94672,7.9532,
48,360,read-random-s9,read,random,9,690 766 422 992 191 24 563 232,8.0,8.0,
48,360,write-random-s9,write,random,9,690 766 422 992 191 24 563 232,8.02778,8.028,
48,360,mix-random-s9,mix,random,9,690 766 422 992 191 24 563 232,7.94403,7.9486,
48,360,mix-zero-s9,mix,zero,9,0 0 0 0 0 0 0 0,7.94657,7.945,
48,360,read-random-s10,read,random,10,704 589 849 502 175 511 21 794,8.0,8.0,
48,360,write-random-s10,write,random,10,704 589 849 502 175 511 21 794,8.05557,8.0552,
48,360,mix-random-s10,mix,random,10,704 589 849 502 175 511 21 794,7.94476,7.9454,
48,360,mix-zero-s10,mix,zero,10,0 0 0 0 0 0 0 0,7.94495,7.9504,
48,360,read-random-s11,read,random,11,690 412 752 808 670 514 100 132,8.0,8.0,
48,360,write-random-s11,write,random,11,690 412 752 808 670 514 100 132,8.0,8.0,
48,360,mix-random-s11,mix,random,11,690 412 752 808 670 514 100 132,7.94584,7.9506,
48,360,mix-zero-s11,mix,zero,11,0 0 0 0 0 0 0 0,7.94202,7.9436,
48,360,read-random-s12,read,random,12,682 301 342 216 539 173 119 639,8.0,8.0,
48,360,write-random-s12,write,random,12,682 301 342 216 539 173 119 639,8.0,8.0,
48,360,mix-random-s12,mix,random,12,682 301 342 216 539 173 119 639,7.94221,7.9414,
48,360,mix-zero-s12,mix,zero,12,0 0 0 0 0 0 0 0,7.94613,7.949,
48,360,read-random-s13,read,random,13,728 764 247 518 42 848 6 481,8.0,8.0,
48,360,write-random-s13,write,random,13,728 764 247 518 42 848 6 481,8.07694,8.0768,
48,360,mix-random-s13,mix,random,13,728 764 247 518 42 848 6 481,7.9417,7.9428,
48,360,mix-zero-s13,mix,zero,13,0 0 0 0 0 0 0 0,7.94363,7.9484,
48,360,read-random-s14,read,random,14,682 591 512 16 58 695 544 531,8.0,8.0,
48,360,write-random-s14,write,random,14,682 591 512 16 58 695 544 531,8.0,8.0,
48,360,mix-random-s14,mix,random,14,682 591 512 16 58 695 544 531,7.94701,7.9482,
48,360,mix-zero-s14,mix,zero,14,0 0 0 0 0 0 0 0,7.95477,7.9496,
48,360,read-random-s15,read,random,15,728 414 929 718 523 330 593 397,8.0,8.0,
48,360,write-random-s15,write,random,15,728 414 929 718 523 330 593 397,8.0,8.0,
48,360,mix-random-s15,mix,random,15,728 414 929 718 523 330 593 397,7.94182,7.941,
48,360,mix-zero-s15,mix,zero,15,0 0 0 0 0 0 0 0,7.95088,7.95,
48,360,read-random-s16,read,random,16,456 86 675 572 354 727 317 534,8.0,8.0,
48,360,write-random-s16,write,random,16,456 86 675 572 354 727 317 534,8.00001,8.0,
48,360,mix-random-s16,mix,random,16,456 86 675 572 354 727 317 534,7.94512,7.9458,
48,360,mix-zero-s16,mix,zero,16,0 0 0 0 0 0 0 0,7.94223,7.9406,
48,368,read-zero-s1,read,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
48,368,read-split1-s1,read,split1,1,0 1 0 1 0 1 0 1,8.08334,8.0832,
48,368,read-split2-s1,read,split2,1,0 2 0 2 0 2 0 2,8.03986,8.04,
48,368,read-host-s1,read,host,1,0 1 2 3 4 5 6 7,8.0,8.0,
48,368,write-zero-s1,write,zero,1,0 0 0 0 0 0 0 0,8.08334,8.0832,
48,368,write-split1-s1,write,split1,1,0 1 0 1 0 1 0 1,8.08334,8.0832,
48,368,write-split2-s1,write,split2,1,0 2 0 2 0 2 0 2,8.16251,8.1624,
48,368,write-host-s1,write,host,1,0 1 2 3 4 5 6 7,8.12501,8.1248,
48,368,mix-zero-s1,mix,zero,1,0 0 0 0 0 0 0 0,8.10258,8.1032,
48,368,read-random-s1,read,random,1,984 576 878 544 910 497 433 611,8.05556,8.056,
48,368,write-random-s1,write,random,1,984 576 878 544 910 497 433 611,8.16024,8.1616,
48,368,mix-random-s1,mix,random,1,984 576 878 544 910 497 433 611,8.10916,8.1142,
48,368,read-random-s2,read,random,2,938 755 409 54 926 22 919 401,8.07971,8.08,
48,368,write-random-s2,write,random,2,938 755 409 54 926 22 919 401,8.08334,8.0832,
48,368,mix-random-s2,mix,random,2,938 755 409 54 926 22 919 401,8.10777,8.1094,
48,368,mix-zero-s2,mix,zero,2,0 0 0 0 0 0 0 0,8.10818,8.1068,
48,368,read-random-s3,read,random,3,984 290 56 744 431 1003 998 527,8.0625,8.0624,
48,368,write-random-s3,write,random,3,984 290 56 744 431 1003 998 527,8.08334,8.0832,
48,368,mix-random-s3,mix,random,3,984 290 56 744 431 1003 998 527,8.11048,8.1098,
48,368,mix-zero-s3,mix,zero,3,0 0 0 0 0 0 0 0,8.10368,8.1064,
48,368,read-random-s4,read,random,4,960 403 926 280 298 324 1013 244,8.04167,8.0416,
48,368,write-random-s4,write,random,4,960 403 926 280 298 324 1013 244,8.13891,8.1424,
48,368,mix-random-s4,mix,random,4,960 403 926 280 298 324 1013 244,8.10216,8.1048,
48,368,mix-zero-s4,mix,zero,4,0 0 0 0 0 0 0 0,8.10749,8.1104,
48,368,read-random-s5,read,random,5,946 578 575 966 795 697 900 874,8.07938,8.0792,
48,368,write-random-s5,write,random,5,946 578 575 966 795 697 900 874,8.1378,8.1392,
48,368,mix-random-s5,mix,random,5,946 578 575 966 795 697 900 874,8.11255,8.114,
48,368,mix-zero-s5,mix,zero,5,0 0 0 0 0 0 0 0,8.10523,8.1112,
48,368,read-random-s6,read,random,6,960 753 200 464 779 862 418 152,8.02778,8.028,
48,368,write-random-s6,write,random,6,960 753 200 464 779 862 418 152,8.19927,8.2,
48,368,mix-random-s6,mix,random,6,960 753 200 464 779 862 418 152,8.10273,8.103,
48,368,mix-zero-s6,mix,zero,6,0 0 0 0 0 0 0 0,8.10403,8.1054,
48,368,read-random-s7,read,random,7,946 288 361 782 314 163 467 774,8.06945,8.0696,
48,368,write-random-s7,write,random,7,946 288 361 782 314 163 467 774,8.20003,8.2,
48,368,mix-random-s7,mix,random,7,946 288 361 782 314 163 467 774,8.1112,8.113,
48,368,mix-zero-s7,mix,zero,7,0 0 0 0 0 0 0 0,8.1065,8.109,
48,368,read-random-s8,read,random,8,704 303 7 318 654 997 578 886,8.07987,8.08,
48,368,write-random-s8,write,random,8,704 303 7 318 654 997 578 886,8.08334,8.0832,
48,368,mix-random-s8,mix,random,8,704 303 7 318 654 997 578 886,8.10866,8.107,
48,368,mix-zero-s8,mix,zero,8,0 0 0 0 0 0 0 0,8.11231,8.112,
48,368,read-random-s9,read,random,9,690 766 422 992 191 24 563 232,8.03333,8.0334,
48,368,write-random-s9,write,random,9,690 766 422 992 191 24 563 232,8.11112,8.1112,
48,368,mix-random-s9,mix,random,9,690 766 422 992 191 24 563 232,8.10197,8.1054,
48,368,mix-zero-s9,mix,zero,9,0 0 0 0 0 0 0 0,8.10504,8.1066,
48,368,read-random-s10,read,random,10,704 589 849 502 175 511 21 794,8.1569,8.1568,
48,368,write-random-s10,write,random,10,704 589 849 502 175 511 21 794,8.29171,8.2888,
48,368,mix-random-s10,mix,random,10,704 589 849 502 175 511 21 794,8.10763,8.1068,
48,368,mix-zero-s10,mix,zero,10,0 0 0 0 0 0 0 0,8.10638,8.1082,
48,368,read-random-s11,read,random,11,690 412 752 808 670 514 100 132,8.0,8.0,
48,368,write-random-s11,write,random,11,690 412 752 808 670 514 100 132,8.12334,8.1232,
48,368,mix-random-s11,mix,random,11,690 412 752 808 670 514 100 132,8.11305,8.1108,
48,368,mix-zero-s11,mix,zero,11,0 0 0 0 0 0 0 0,8.10927,8.109,
48,368,read-random-s12,read,random,12,682 301 342 216 539 173 119 639,8.03988,8.0402,
48,368,write-random-s12,write,random,12,682 301 342 216 539 173 119 639,8.125,8.1248,
48,368,mix-random-s12,mix,random,12,682 301 342 216 539 173 119 639,8.10489,8.1054,
48,368,mix-zero-s12,mix,zero,12,0 0 0 0 0 0 0 0,8.11125,8.1146,
48,368,read-random-s13,read,random,13,728 764 247 518 42 848 6 481,8.0,8.0,
48,368,write-random-s13,write,random,13,728 764 247 518 42 848 6 481,8.14585,8.1456,
48,368,mix-random-s13,mix,random,13,728 764 247 518 42 848 6 481,8.11075,8.111,
48,368,mix-zero-s13,mix,zero,13,0 0 0 0 0 0 0 0,8.10998,8.1122,
48,368,read-random-s14,read,random,14,682 591 512 16 58 695 544 531,8.0,8.0,
48,368,write-random-s14,write,random,14,682 591 512 16 58 695 544 531,8.15942,8.16,
48,368,mix-random-s14,mix,random,14,682 591 512 16 58 695 544 531,8.10443,8.106,
48,368,mix-zero-s14,mix,zero,14,0 0 0 0 0 0 0 0,8.10808,8.1088,
48,368,read-random-s15,read,random,15,728 414 929 718 523 330 593 397,8.03334,8.0336,
48,368,write-random-s15,write,random,15,728 414 929 718 523 330 593 397,8.08334,8.0832,
48,368,mix-random-s15,mix,random,15,728 414 929 718 523 330 593 397,8.11095,8.11,
48,368,mix-zero-s15,mix,zero,15,0 0 0 0 0 0 0 0,8.10644,8.1068,
48,368,read-random-s16,read,random,16,456 86 675 572 354 727 317 534,8.0625,8.0624,
48,368,write-random-s16,write,random,16,456 86 675 572 354 727 317 534,8.1381,8.1382,
48,368,mix-random-s16,mix,random,16,456 86 675 572 354 727 317 534,8.10536,8.1022,
48,368,mix-zero-s16,mix,zero,16,0 0 0 0 0 0 0 0,8.10514,8.1072,
48,376,read-zero-s1,read,zero,1,0 0 0 0 0 0 0 0,8.16667,8.1664,
48,376,read-split1-s1,read,split1,1,0 1 0 1 0 1 0 1,8.16667,8.1664,
48,376,read-split2-s1,read,split2,1,0 2 0 2 0 2 0 2,8.2029,8.2032,
48,376,read-host-s1,read,host,1,0 1 2 3 4 5 6 7,8.18335,8.1832,
48,376,write-zero-s1,write,zero,1,0 0 0 0 0 0 0 0,8.25001,8.2496,
48,376,write-split1-s1,write,split1,1,0 1 0 1 0 1 0 1,8.25001,8.2496,
48,376,write-split2-s1,write,split2,1,0 2 0 2 0 2 0 2,8.32293,8.3232,
48,376,write-host-s1,write,host,1,0 1 2 3 4 5 6 7,8.26394,8.2696,
48,376,mix-zero-s1,mix,zero,1,0 0 0 0 0 0 0 0,8.26795,8.2686,
48,376,read-random-s1,read,random,1,984 576 878 544 910 497 433 611,8.16667,8.1664,
48,376,write-random-s1,write,random,1,984 576 878 544 910 497 433 611,8.29167,8.2912,
48,376,mix-random-s1,mix,random,1,984 576 878 544 910 497 433 611,8.27169,8.277,
48,376,read-random-s2,read,random,2,938 755 409 54 926 22 919 401,8.24638,8.2464,
48,376,write-random-s2,write,random,2,938 755 409 54 926 22 919 401,8.25001,8.2496,
48,376,mix-random-s2,mix,random,2,938 755 409 54 926 22 919 401,8.26834,8.2686,
48,376,mix-zero-s2,mix,zero,2,0 0 0 0 0 0 0 0,8.27192,8.27,
48,376,read-random-s3,read,random,3,984 290 56 744 431 1003 998 527,8.21797,8.2184,
48,376,write-random-s3,write,random,3,984 290 56 744 431 1003 998 527,8.25001,8.2496,
48,376,mix-random-s3,mix,random,3,984 290 56 744 431 1003 998 527,8.26948,8.2682,
48,376,mix-zero-s3,mix,zero,3,0 0 0 0 0 0 0 0,8.26778,8.2672,
48,376,read-random-s4,read,random,4,960 403 926 280 298 324 1013 244,8.20455,8.204,
48,376,write-random-s4,write,random,4,960 403 926 280 298 324 1013 244,8.2865,8.2904,
48,376,mix-random-s4,mix,random,4,960 403 926 280 298 324 1013 244,8.26497,8.2678,
48,376,mix-zero-s4,mix,zero,4,0 0 0 0 0 0 0 0,8.27531,8.2738,
48,376,read-random-s5,read,random,5,946 578 575 966 795 697 900 874,8.2396,8.24,
48,376,write-random-s5,write,random,5,946 578 575 966 795 697 900 874,8.29936,8.3008,
48,376,mix-random-s5,mix,random,5,946 578 575 966 795 697 900 874,8.27552,8.2742,
48,376,mix-zero-s5,mix,zero,5,0 0 0 0 0 0 0 0,8.27187,8.2758,
48,376,read-random-s6,read,random,6,960 753 200 464 779 862 418 152,8.16667,8.1664,
48,376,write-random-s6,write,random,6,960 753 200 464 779 862 418 152,8.35869,8.36,
48,376,mix-random-s6,mix,random,6,960 753 200 464 779 862 418 152,8.2717,8.2694,
48,376,mix-zero-s6,mix,zero,6,0 0 0 0 0 0 0 0,8.27065,8.269,
48,376,read-random-s7,read,random,7,946 288 361 782 314 163 467 774,8.22223,8.2224,
48,376,write-random-s7,write,random,7,946 288 361 782 314 163 467 774,8.35999,8.36,
48,376,mix-random-s7,mix,random,7,946 288 361 782 314 163 467 774,8.27403,8.2784,
48,376,mix-zero-s7,mix,zero,7,0 0 0 0 0 0 0 0,8.26829,8.2698,
48,376,read-random-s8,read,random,8,704 303 7 318 654 997 578 886,8.2396,8.24,
48,376,write-random-s8,write,random,8,704 303 7 318 654 997 578 886,8.25001,8.2496,
48,376,mix-random-s8,mix,random,8,704 303 7 318 654 997 578 886,8.27689,8.272,
48,376,mix-zero-s8,mix,zero,8,0 0 0 0 0 0 0 0,8.2761,8.2758,
48,376,read-random-s9,read,random,9,690 766 422 992 191 24 563 232,8.16667,8.1672,
48,376,write-random-s9,write,random,9,690 766 422 992 191 24 563 232,8.25001,8.2496,
48,376,mix-random-s9,mix,random,9,690 766 422 992 191 24 563 232,8.27005,8.2704,
48,376,mix-zero-s9,mix,zero,9,0 0 0 0 0 0 0 0,8.26686,8.2688,
48,376,read-random-s10,read,random,10,704 589 849 502 175 511 21 794,8.31432,8.3136,
48,376,write-random-s10,write,random,10,704 589 849 502 175 511 21 794,8.44002,8.44,
48,376,mix-random-s10,mix,random,10,704 589 849 502 175 511 21 794,8.27005,8.2736,
48,376,mix-zero-s10,mix,zero,10,0 0 0 0 0 0 0 0,8.26816,8.2718,
48,376,read-random-s11,read,random,11,690 412 752 808 670 514 100 132,8.16667,8.1664,
48,376,write-random-s11,write,random,11,690 412 752 808 670 514 100 132,8.28335,8.2832,
48,376,mix-random-s11,mix,random,11,690 412 752 808 670 514 100 132,8.26784,8.2706,
48,376,mix-zero-s11,mix,zero,11,0 0 0 0 0 0 0 0,8.27138,8.271,
48,376,read-random-s12,read,random,12,682 301 342 216 539 173 119 639,8.20636,8.2064,
48,376,write-random-s12,write,random,12,682 301 342 216 539 173 119 639,8.26668,8.2672,
48,376,mix-random-s12,mix,random,12,682 301 342 216 539 173 119 639,8.26619,8.2658,
48,376,mix-zero-s12,mix,zero,12,0 0 0 0 0 0 0 0,8.2686,8.2702,
48,376,read-random-s13,read,random,13,728 764 247 518 42 848 6 481,8.16667,8.1664,
48,376,write-random-s13,write,random,13,728 764 247 518 42 848 6 481,8.27083,8.2704,
48,376,mix-random-s13,mix,random,13,728 764 247 518 42 848 6 481,8.2691,8.27,
48,376,mix-zero-s13,mix,zero,13,0 0 0 0 0 0 0 0,8.26901,8.2698,
48,376,read-random-s14,read,random,14,682 591 512 16 58 695 544 531,8.16667,8.1664,
48,376,write-random-s14,write,random,14,682 591 512 16 58 695 544 531,8.31818,8.3168,
48,376,mix-random-s14,mix,random,14,682 591 512 16 58 695 544 531,8.26792,8.269,
48,376,mix-zero-s14,mix,zero,14,0 0 0 0 0 0 0 0,8.26986,8.2708,
48,376,read-random-s15,read,random,15,728 414 929 718 523 330 593 397,8.19119,8.1912,
48,376,write-random-s15,write,random,15,728 414 929 718 523 330 593 397,8.25001,8.2496,
48,376,mix-random-s15,mix,random,15,728 414 929 718 523 330 593 397,8.2662,8.2652,
48,376,mix-zero-s15,mix,zero,15,0 0 0 0 0 0 0 0,8.26777,8.268,
48,376,read-random-s16,read,random,16,456 86 675 572 354 727 317 534,8.1886,8.1888,
48,376,write-random-s16,write,random,16,456 86 675 572 354 727 317 534,8.28623,8.2864,
48,376,mix-random-s16,mix,random,16,456 86 675 572 354 727 317 534,8.27263,8.2706,
48,376,mix-zero-s16,mix,zero,16,0 0 0 0 0 0 0 0,8.27469,8.2784,
48,384,read-zero-s1,read,zero,1,0 0 0 0 0 0 0 0,8.33335,8.3328,
48,384,read-split1-s1,read,split1,1,0 1 0 1 0 1 0 1,8.33335,8.3328,
48,384,read-split2-s1,read,split2,1,0 2 0 2 0 2 0 2,8.36232,8.3632,
48,384,read-host-s1,read,host,1,0 1 2 3 4 5 6 7,8.33334,8.3328,
48,384,write-zero-s1,write,zero,1,0 0 0 0 0 0 0 0,8.41668,8.416,
48,384,write-split1-s1,write,split1,1,0 1 0 1 0 1 0 1,8.41668,8.416,
48,384,write-split2-s1,write,split2,1,0 2 0 2 0 2 0 2,8.48267,8.4832,
48,384,write-host-s1,write,host,1,0 1 2 3 4 5 6 7,8.47509,8.4752,
48,384,mix-zero-s1,mix,zero,1,0 0 0 0 0 0 0 0,8.4275,8.4262,
48,384,read-random-s1,read,random,1,984 576 878 544 910 497 433 611,8.33334,8.3336,
48,384,write-random-s1,write,random,1,984 576 878 544 910 497 433 611,8.45076,8.4496,
48,384,mix-random-s1,mix,random,1,984 576 878 544 910 497 433 611,8.43128,8.4344,
48,384,read-random-s2,read,random,2,938 755 409 54 926 22 919 401,8.40596,8.4064,
48,384,write-random-s2,write,random,2,938 755 409 54 926 22 919 401,8.41668,8.416,
48,384,mix-random-s2,mix,random,2,938 755 409 54 926 22 919 401,8.43366,8.4348,
48,384,mix-zero-s2,mix,zero,2,0 0 0 0 0 0 0 0,8.43209,8.4308,
48,384,read-random-s3,read,random,3,984 290 56 744 431 1003 998 527,8.34988,8.3528,
48,384,write-random-s3,write,random,3,984 290 56 744 431 1003 998 527,8.41668,8.416,
48,384,mix-random-s3,mix,random,3,984 290 56 744 431 1003 998 527,8.4333,8.4352,
48,384,mix-zero-s3,mix,zero,3,0 0 0 0 0 0 0 0,8.43427,8.4358,
48,384,read-random-s4,read,random,4,960 403 926 280 298 324 1013 244,8.36254,8.3624,
48,384,write-random-s4,write,random,4,960 403 926 280 298 324 1013 244,8.4863,8.4848,
48,384,mix-random-s4,mix,random,4,960 403 926 280 298 324 1013 244,8.43515,8.4386,
48,384,mix-zero-s4,mix,zero,4,0 0 0 0 0 0 0 0,8.43224,8.4338,
48,384,read-random-s5,read,random,5,946 578 575 966 795 697 900 874,8.35611,8.3592,
48,384,write-random-s5,write,random,5,946 578 575 966 795 697 900 874,8.41668,8.416,
48,384,mix-random-s5,mix,random,5,946 578 575 966 795 697 900 874,8.43319,8.4338,
48,384,mix-zero-s5,mix,zero,5,0 0 0 0 0 0 0 0,8.42917,8.4304,
48,384,read-random-s6,read,random,6,960 753 200 464 779 862 418 152,8.33334,8.3328,
48,384,write-random-s6,write,random,6,960 753 200 464 779 862 418 152,8.51811,8.52,
48,384,mix-random-s6,mix,random,6,960 753 200 464 779 862 418 152,8.43078,8.4296,
48,384,mix-zero-s6,mix,zero,6,0 0 0 0 0 0 0 0,8.43402,8.434,
48,384,read-random-s7,read,random,7,946 288 361 782 314 163 467 774,8.37918,8.3792,
48,384,write-random-s7,write,random,7,946 288 361 782 314 163 467 774,8.51811,8.52,
48,384,mix-random-s7,mix,random,7,946 288 361 782 314 163 467 774,8.43183,8.432,
48,384,mix-zero-s7,mix,zero,7,0 0 0 0 0 0 0 0,8.43296,8.4316,
48,384,read-random-s8,read,random,8,704 303 7 318 654 997 578 886,8.39933,8.4,
48,384,write-random-s8,write,random,8,704 303 7 318 654 997 578 886,8.41668,8.416,
48,384,mix-random-s8,mix,random,8,704 303 7 318 654 997 578 886,8.43905,8.4332,
48,384,mix-zero-s8,mix,zero,8,0 0 0 0 0 0 0 0,8.42928,8.432,
48,384,read-random-s9,read,random,9,690 766 422 992 191 24 563 232,8.33334,8.3336,
48,384,write-random-s9,write,random,9,690 766 422 992 191 24 563 232,8.41668,8.416,
48,384,mix-random-s9,mix,random,9,690 766 422 992 191 24 563 232,8.42937,8.4346,
48,384,mix-zero-s9,mix,zero,9,0 0 0 0 0 0 0 0,8.43502,8.435,
48,384,read-random-s10,read,random,10,704 589 849 502 175 511 21 794,8.4715,8.4704,
48,384,write-random-s10,write,random,10,704 589 849 502 175 511 21 794,8.59371,8.5944,
48,384,mix-random-s10,mix,random,10,704 589 849 502 175 511 21 794,8.43542,8.434,
48,384,mix-zero-s10,mix,zero,10,0 0 0 0 0 0 0 0,8.43263,8.434,
48,384,read-random-s11,read,random,11,690 412 752 808 670 514 100 132,8.33335,8.3328,
48,384,write-random-s11,write,random,11,690 412 752 808 670 514 100 132,8.44335,8.4432,
48,384,mix-random-s11,mix,random,11,690 412 752 808 670 514 100 132,8.43537,8.4366,
48,384,mix-zero-s11,mix,zero,11,0 0 0 0 0 0 0 0,8.435,8.4312,
48,384,read-random-s12,read,random,12,682 301 342 216 539 173 119 639,8.365,8.3648,
48,384,write-random-s12,write,random,12,682 301 342 216 539 173 119 639,8.41668,8.4168,
48,384,mix-random-s12,mix,random,12,682 301 342 216 539 173 119 639,8.43067,8.429,
48,384,mix-zero-s12,mix,zero,12,0 0 0 0 0 0 0 0,8.43543,8.4408,
48,384,read-random-s13,read,random,13,728 764 247 518 42 848 6 481,8.33335,8.3328,
48,384,write-random-s13,write,random,13,728 764 247 518 42 848 6 481,8.44445,8.4448,
48,384,mix-random-s13,mix,random,13,728 764 247 518 42 848 6 481,8.43644,8.4356,
48,384,mix-zero-s13,mix,zero,13,0 0 0 0 0 0 0 0,8.43543,8.4368,
48,384,read-random-s14,read,random,14,682 591 512 16 58 695 544 531,8.33335,8.3328,
48,384,write-random-s14,write,random,14,682 591 512 16 58 695 544 531,8.47726,8.4768,
48,384,mix-random-s14,mix,random,14,682 591 512 16 58 695 544 531,8.43098,8.4286,
48,384,mix-zero-s14,mix,zero,14,0 0 0 0 0 0 0 0,8.43732,8.4378,
48,384,read-random-s15,read,random,15,728 414 929 718 523 330 593 397,8.35002,8.3502,
48,384,write-random-s15,write,random,15,728 414 929 718 523 330 593 397,8.41668,8.416,
48,384,mix-random-s15,mix,random,15,728 414 929 718 523 330 593 397,8.4353,8.4324,
48,384,mix-zero-s15,mix,zero,15,0 0 0 0 0 0 0 0,8.43499,8.4326,
48,384,read-random-s16,read,random,16,456 86 675 572 354 727 317 534,8.34726,8.3472,
48,384,write-random-s16,write,random,16,456 86 675 572 354 727 317 534,8.45335,8.4528,
48,384,mix-random-s16,mix,random,16,456 86 675 572 354 727 317 534,8.43284,8.4312,
48,384,mix-zero-s16,mix,zero,16,0 0 0 0 0 0 0 0,8.435,8.4374,
