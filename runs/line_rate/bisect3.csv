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
48,349,read-random-s1,read,random,1,984 576 878 544 910 497 433 611,8.0,8.0,
48,349,write-random-s1,write,random,1,984 576 878 544 910 497 433 611,8.00001,8.0,
48,349,mix-random-s1,mix,random,1,984 576 878 544 910 497 433 611,7.72598,7.7254,
48,349,read-random-s2,read,random,2,938 755 409 54 926 22 919 401,8.0,8.0,
48,349,write-random-s2,write,random,2,938 755 409 54 926 22 919 401,8.0,8.0,
48,349,mix-random-s2,mix,random,2,938 755 409 54 926 22 919 401,7.72182,7.7242,
48,349,mix-zero-s2,mix,zero,2,0 0 0 0 0 0 0 0,7.72389,7.723,
48,349,read-random-s3,read,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
48,349,write-random-s3,write,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
48,349,mix-random-s3,mix,random,3,984 290 56 744 431 1003 998 527,7.72212,7.7254,
48,349,mix-zero-s3,mix,zero,3,0 0 0 0 0 0 0 0,7.72525,7.7308,
48,349,read-random-s4,read,random,4,960 403 926 280 298 324 1013 244,8.0,8.0,
48,349,write-random-s4,write,random,4,960 403 926 280 298 324 1013 244,8.0,8.0,
48,349,mix-random-s4,mix,random,4,960 403 926 280 298 324 1013 244,7.72557,7.7236,
48,349,mix-zero-s4,mix,zero,4,0 0 0 0 0 0 0 0,7.72358,7.7242,
48,349,read-random-s5,read,random,5,946 578 575 966 795 697 900 874,8.0,8.0,
48,349,write-random-s5,write,random,5,946 578 575 966 795 697 900 874,8.0,8.0,
48,349,mix-random-s5,mix,random,5,946 578 575 966 795 697 900 874,7.72121,7.7232,
48,349,mix-zero-s5,mix,zero,5,0 0 0 0 0 0 0 0,7.72604,7.7278,
48,349,read-random-s6,read,random,6,960 753 200 464 779 862 418 152,8.0,8.0,
48,349,write-random-s6,write,random,6,960 753 200 464 779 862 418 152,8.0,8.0,
48,349,mix-random-s6,mix,random,6,960 753 200 464 779 862 418 152,7.72158,7.7224,
48,349,mix-zero-s6,mix,zero,6,0 0 0 0 0 0 0 0,7.72002,7.7216,
48,349,read-random-s7,read,random,7,946 288 361 782 314 163 467 774,8.0,8.0,
48,349,write-random-s7,write,random,7,946 288 361 782 314 163 467 774,8.0,8.0,
48,349,mix-random-s7,mix,random,7,946 288 361 782 314 163 467 774,7.72187,7.7244,
48,349,mix-zero-s7,mix,zero,7,0 0 0 0 0 0 0 0,7.72006,7.7204,
48,349,read-random-s8,read,random,8,704 303 7 318 654 997 578 886,8.0,8.0,
48,349,write-random-s8,write,random,8,704 303 7 318 654 997 578 886,8.0,8.0,
48,349,mix-random-s8,mix,random,8,704 303 7 318 654 997 578 886,7.72779,7.7216,
48,349,mix-zero-s8,mix,zero,8,0 0 0 0 0 0 0 0,7.72194,7.7238,
48,349,read-random-s9,read,random,9,690 766 422 992 191 24 563 232,8.0,8.0,
48,349,write-random-s9,write,random,9,690 766 422 992 191 24 563 232,8.0,8.0,
48,349,mix-random-s9,mix,random,9,690 766 422 992 191 24 563 232,7.72141,7.7236,
48,349,mix-zero-s9,mix,zero,9,0 0 0 0 0 0 0 0,7.71803,7.7166,
48,349,read-random-s10,read,random,10,704 589 849 502 175 511 21 794,8.0,8.0,
48,349,write-random-s10,write,random,10,704 589 849 502 175 511 21 794,8.0,8.0,
48,349,mix-random-s10,mix,random,10,704 589 849 502 175 511 21 794,7.72062,7.7214,
48,349,mix-zero-s10,mix,zero,10,0 0 0 0 0 0 0 0,7.72553,7.7258,
48,349,read-random-s11,read,random,11,690 412 752 808 670 514 100 132,8.0,8.0,
48,349,write-random-s11,write,random,11,690 412 752 808 670 514 100 132,8.0,8.0,
48,349,mix-random-s11,mix,random,11,690 412 752 808 670 514 100 132,7.72418,7.7284,
48,349,mix-zero-s11,mix,zero,11,0 0 0 0 0 0 0 0,7.72317,7.7248,
48,349,read-random-s12,read,random,12,682 301 342 216 539 173 119 639,8.0,8.0,
48,349,write-random-s12,write,random,12,682 301 342 216 539 173 119 639,8.0,8.0,
48,349,mix-random-s12,mix,random,12,682 301 342 216 539 173 119 639,7.72077,7.7242,
48,349,mix-zero-s12,mix,zero,12,0 0 0 0 0 0 0 0,7.72208,7.7232,
48,349,read-random-s13,read,random,13,728 764 247 518 42 848 6 481,8.0,8.0,
48,349,write-random-s13,write,random,13,728 764 247 518 42 848 6 481,8.0,8.0,
48,349,mix-random-s13,mix,random,13,728 764 247 518 42 848 6 481,7.72799,7.7294,
48,349,mix-zero-s13,mix,zero,13,0 0 0 0 0 0 0 0,7.72114,7.7208,
48,349,read-random-s14,read,random,14,682 591 512 16 58 695 544 531,8.0,8.0,
48,349,write-random-s14,write,random,14,682 591 512 16 58 695 544 531,8.0,8.0,
48,349,mix-random-s14,mix,random,14,682 591 512 16 58 695 544 531,7.71774,7.7224,
48,349,mix-zero-s14,mix,zero,14,0 0 0 0 0 0 0 0,7.7252,7.7264,
48,349,read-random-s15,read,random,15,728 414 929 718 523 330 593 397,8.0,8.0,
48,349,write-random-s15,write,random,15,728 414 929 718 523 330 593 397,8.00006,8.0,
48,349,mix-random-s15,mix,random,15,728 414 929 718 523 330 593 397,7.7241,7.724,
48,349,mix-zero-s15,mix,zero,15,0 0 0 0 0 0 0 0,7.72234,7.725,
48,349,read-random-s16,read,random,16,456 86 675 572 354 727 317 534,8.0,8.0,
48,349,write-random-s16,write,random,16,456 86 675 572 354 727 317 534,8.0,8.0,
48,349,mix-random-s16,mix,random,16,456 86 675 572 354 727 317 534,7.72171,7.7214,
48,349,mix-zero-s16,mix,zero,16,0 0 0 0 0 0 0 0,7.72319,7.7284,
64,477,read-zero-s1,read,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
64,477,read-split1-s1,read,split1,1,0 1 0 1 0 1 0 1,8.0,8.0016,
64,477,read-split2-s1,read,split2,1,0 2 0 2 0 2 0 2,8.0,8.0032,
64,477,read-host-s1,read,host,1,0 1 2 3 4 5 6 7,8.0,8.0024,
64,477,write-zero-s1,write,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
64,477,write-split1-s1,write,split1,1,0 1 0 1 0 1 0 1,8.00003,8.0016,
64,477,write-split2-s1,write,split2,1,0 2 0 2 0 2 0 2,8.0,8.0024,
64,477,write-host-s1,write,host,1,0 1 2 3 4 5 6 7,8.0,8.004,
64,477,mix-zero-s1,mix,zero,1,0 0 0 0 0 0 0 0,7.79613,7.7986,
64,477,read-random-s1,read,random,1,984 576 878 544 910 497 433 611,8.0,8.0024,
64,477,write-random-s1,write,random,1,984 576 878 544 910 497 433 611,8.00001,8.0,
64,477,mix-random-s1,mix,random,1,984 576 878 544 910 497 433 611,7.78959,7.7966,
64,477,read-random-s2,read,random,2,938 755 409 54 926 22 919 401,8.0,8.0024,
64,477,write-random-s2,write,random,2,938 755 409 54 926 22 919 401,8.0,8.0,
64,477,mix-random-s2,mix,random,2,938 755 409 54 926 22 919 401,7.78807,7.7932,
64,477,mix-zero-s2,mix,zero,2,0 0 0 0 0 0 0 0,7.78916,7.791,
64,477,read-random-s3,read,random,3,984 290 56 744 431 1003 998 527,8.0,8.0032,
64,477,write-random-s3,write,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
64,477,mix-random-s3,mix,random,3,984 290 56 744 431 1003 998 527,7.78904,7.7908,
64,477,mix-zero-s3,mix,zero,3,0 0 0 0 0 0 0 0,7.79245,7.7952,
64,477,read-random-s4,read,random,4,960 403 926 280 298 324 1013 244,8.0,8.0024,
64,477,write-random-s4,write,random,4,960 403 926 280 298 324 1013 244,8.0,8.004,
64,477,mix-random-s4,mix,random,4,960 403 926 280 298 324 1013 244,7.79248,7.7944,
64,477,mix-zero-s4,mix,zero,4,0 0 0 0 0 0 0 0,7.79281,7.7996,
64,477,read-random-s5,read,random,5,946 578 575 966 795 697 900 874,8.0,8.0032,
64,477,write-random-s5,write,random,5,946 578 575 966 795 697 900 874,8.0,8.0032,
64,477,mix-random-s5,mix,random,5,946 578 575 966 795 697 900 874,7.79126,7.7962,
64,477,mix-zero-s5,mix,zero,5,0 0 0 0 0 0 0 0,7.79196,7.7994,
64,477,read-random-s6,read,random,6,960 753 200 464 779 862 418 152,8.0,8.0032,
64,477,write-random-s6,write,random,6,960 753 200 464 779 862 418 152,8.0,8.0,
64,477,mix-random-s6,mix,random,6,960 753 200 464 779 862 418 152,7.78857,7.7934,
64,477,mix-zero-s6,mix,zero,6,0 0 0 0 0 0 0 0,7.79135,7.8004,
64,477,read-random-s7,read,random,7,946 288 361 782 314 163 467 774,8.0,8.0032,
64,477,write-random-s7,write,random,7,946 288 361 782 314 163 467 774,8.0,8.0,
64,477,mix-random-s7,mix,random,7,946 288 361 782 314 163 467 774,7.79687,7.7986,
64,477,mix-zero-s7,mix,zero,7,0 0 0 0 0 0 0 0,7.78917,7.7948,
64,477,read-random-s8,read,random,8,704 303 7 318 654 997 578 886,8.0,8.0032,
64,477,write-random-s8,write,random,8,704 303 7 318 654 997 578 886,8.0,8.0,
64,477,mix-random-s8,mix,random,8,704 303 7 318 654 997 578 886,7.78814,7.793,
64,477,mix-zero-s8,mix,zero,8,0 0 0 0 0 0 0 0,7.79228,7.8014,
64,477,read-random-s9,read,random,9,690 766 422 992 191 24 563 232,8.0,8.0032,
64,477,write-random-s9,write,random,9,690 766 422 992 191 24 563 232,8.0,8.0,
64,477,mix-random-s9,mix,random,9,690 766 422 992 191 24 563 232,7.78859,7.7926,
64,477,mix-zero-s9,mix,zero,9,0 0 0 0 0 0 0 0,7.79094,7.7952,
64,477,read-random-s10,read,random,10,704 589 849 502 175 511 21 794,8.0,8.0032,
64,477,write-random-s10,write,random,10,704 589 849 502 175 511 21 794,8.0,8.0,
64,477,mix-random-s10,mix,random,10,704 589 849 502 175 511 21 794,7.79042,7.7962,
64,477,mix-zero-s10,mix,zero,10,0 0 0 0 0 0 0 0,7.78764,7.7936,
64,477,read-random-s11,read,random,11,690 412 752 808 670 514 100 132,8.0,8.0008,
64,477,write-random-s11,write,random,11,690 412 752 808 670 514 100 132,8.0,8.0,
64,477,mix-random-s11,mix,random,11,690 412 752 808 670 514 100 132,7.79389,7.7966,
64,477,mix-zero-s11,mix,zero,11,0 0 0 0 0 0 0 0,7.79128,7.7986,
64,477,read-random-s12,read,random,12,682 301 342 216 539 173 119 639,8.0,8.0032,
64,477,write-random-s12,write,random,12,682 301 342 216 539 173 119 639,8.0,8.0,
64,477,mix-random-s12,mix,random,12,682 301 342 216 539 173 119 639,7.78832,7.7906,
64,477,mix-zero-s12,mix,zero,12,0 0 0 0 0 0 0 0,7.79076,7.801,
64,477,read-random-s13,read,random,13,728 764 247 518 42 848 6 481,8.0,8.0,
64,477,write-random-s13,write,random,13,728 764 247 518 42 848 6 481,8.0,8.0,
64,477,mix-random-s13,mix,random,13,728 764 247 518 42 848 6 481,7.79477,7.7978,
64,477,mix-zero-s13,mix,zero,13,0 0 0 0 0 0 0 0,7.79184,7.7994,
64,477,read-random-s14,read,random,14,682 591 512 16 58 695 544 531,8.0,8.0016,
64,477,write-random-s14,write,random,14,682 591 512 16 58 695 544 531,8.00001,8.0024,
64,477,mix-random-s14,mix,random,14,682 591 512 16 58 695 544 531,7.79069,7.7982,
64,477,mix-zero-s14,mix,zero,14,0 0 0 0 0 0 0 0,7.78884,7.7906,
64,477,read-random-s15,read,random,15,728 414 929 718 523 330 593 397,8.0,8.0024,
64,477,write-random-s15,write,random,15,728 414 929 718 523 330 593 397,8.0,8.0032,
64,477,mix-random-s15,mix,random,15,728 414 929 718 523 330 593 397,7.79007,7.7974,
64,477,mix-zero-s15,mix,zero,15,0 0 0 0 0 0 0 0,7.79687,7.8002,
64,477,read-random-s16,read,random,16,456 86 675 572 354 727 317 534,8.0,8.0024,
64,477,write-random-s16,write,random,16,456 86 675 572 354 727 317 534,8.0,8.0,
64,477,mix-random-s16,mix,random,16,456 86 675 572 354 727 317 534,7.79092,7.7946,
64,477,mix-zero-s16,mix,zero,16,0 0 0 0 0 0 0 0,7.79226,7.7916,
