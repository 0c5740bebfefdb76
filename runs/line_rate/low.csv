entries,round_trip,case,op,start,seed,first_lines,interval,window_interval,problem
48,16,read-zero-s1,read,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
48,16,read-split1-s1,read,split1,1,0 1 0 1 0 1 0 1,8.0,8.0,
48,16,read-split2-s1,read,split2,1,0 2 0 2 0 2 0 2,8.0,8.0,
48,16,read-host-s1,read,host,1,0 1 2 3 4 5 6 7,8.0,8.0,
48,16,write-zero-s1,write,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
48,16,write-split1-s1,write,split1,1,0 1 0 1 0 1 0 1,8.0,8.0,
48,16,write-split2-s1,write,split2,1,0 2 0 2 0 2 0 2,8.0,8.0,
48,16,write-host-s1,write,host,1,0 1 2 3 4 5 6 7,8.0,8.0,
48,16,mix-zero-s1,mix,zero,1,0 0 0 0 0 0 0 0,5.02446,5.036,
48,16,read-random-s1,read,random,1,984 576 878 544 910 497 433 611,8.0,8.0,
48,16,write-random-s1,write,random,1,984 576 878 544 910 497 433 611,8.0,8.0,
48,16,mix-random-s1,mix,random,1,984 576 878 544 910 497 433 611,5.04959,5.035,
48,16,read-random-s2,read,random,2,938 755 409 54 926 22 919 401,8.0,8.0,
48,16,write-random-s2,write,random,2,938 755 409 54 926 22 919 401,8.0,8.0,
48,16,mix-random-s2,mix,random,2,938 755 409 54 926 22 919 401,5.07559,5.0802,
48,16,mix-zero-s2,mix,zero,2,0 0 0 0 0 0 0 0,5.06723,5.0648,
48,16,read-random-s3,read,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
48,16,write-random-s3,write,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
48,16,mix-random-s3,mix,random,3,984 290 56 744 431 1003 998 527,5.07311,5.0716,
48,16,mix-zero-s3,mix,zero,3,0 0 0 0 0 0 0 0,5.04899,5.0442,
48,16,read-random-s4,read,random,4,960 403 926 280 298 324 1013 244,8.0,8.0,
48,16,write-random-s4,write,random,4,960 403 926 280 298 324 1013 244,8.0,8.0,
48,16,mix-random-s4,mix,random,4,960 403 926 280 298 324 1013 244,5.04633,5.0542,
48,16,mix-zero-s4,mix,zero,4,0 0 0 0 0 0 0 0,5.04331,5.0576,
48,64,read-zero-s1,read,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
48,64,read-split1-s1,read,split1,1,0 1 0 1 0 1 0 1,8.0,8.0,
48,64,read-split2-s1,read,split2,1,0 2 0 2 0 2 0 2,8.0,8.0,
48,64,read-host-s1,read,host,1,0 1 2 3 4 5 6 7,8.0,8.0,
48,64,write-zero-s1,write,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
48,64,write-split1-s1,write,split1,1,0 1 0 1 0 1 0 1,8.0,8.0,
48,64,write-split2-s1,write,split2,1,0 2 0 2 0 2 0 2,8.0,8.0,
48,64,write-host-s1,write,host,1,0 1 2 3 4 5 6 7,8.0,8.0,
48,64,mix-zero-s1,mix,zero,1,0 0 0 0 0 0 0 0,5.04663,5.0632,
48,64,read-random-s1,read,random,1,984 576 878 544 910 497 433 611,8.0,8.0,
48,64,write-random-s1,write,random,1,984 576 878 544 910 497 433 611,8.0,8.0,
48,64,mix-random-s1,mix,random,1,984 576 878 544 910 497 433 611,5.07623,5.0626,
48,64,read-random-s2,read,random,2,938 755 409 54 926 22 919 401,8.0,8.0,
48,64,write-random-s2,write,random,2,938 755 409 54 926 22 919 401,8.0,8.0,
48,64,mix-random-s2,mix,random,2,938 755 409 54 926 22 919 401,5.07842,5.0812,
48,64,mix-zero-s2,mix,zero,2,0 0 0 0 0 0 0 0,5.07723,5.0738,
48,64,read-random-s3,read,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
48,64,write-random-s3,write,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
48,64,mix-random-s3,mix,random,3,984 290 56 744 431 1003 998 527,5.09478,5.0912,
48,64,mix-zero-s3,mix,zero,3,0 0 0 0 0 0 0 0,5.07487,5.063,
48,64,read-random-s4,read,random,4,960 403 926 280 298 324 1013 244,8.0,8.0,
48,64,write-random-s4,write,random,4,960 403 926 280 298 324 1013 244,8.0,8.0,
48,64,mix-random-s4,mix,random,4,960 403 926 280 298 324 1013 244,5.06103,5.067,
48,64,mix-zero-s4,mix,zero,4,0 0 0 0 0 0 0 0,5.05746,5.0674,
48,128,read-zero-s1,read,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
48,128,read-split1-s1,read,split1,1,0 1 0 1 0 1 0 1,8.0,8.0,
48,128,read-split2-s1,read,split2,1,0 2 0 2 0 2 0 2,8.0,8.0,
48,128,read-host-s1,read,host,1,0 1 2 3 4 5 6 7,8.0,8.0,
48,128,write-zero-s1,write,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
48,128,write-split1-s1,write,split1,1,0 1 0 1 0 1 0 1,8.0,8.0,
48,128,write-split2-s1,write,split2,1,0 2 0 2 0 2 0 2,8.0,8.0,
48,128,write-host-s1,write,host,1,0 1 2 3 4 5 6 7,8.0,8.0,
48,128,mix-zero-s1,mix,zero,1,0 0 0 0 0 0 0 0,5.114,5.1284,
48,128,read-random-s1,read,random,1,984 576 878 544 910 497 433 611,8.0,8.0,
48,128,write-random-s1,write,random,1,984 576 878 544 910 497 433 611,8.0,8.0,
48,128,mix-random-s1,mix,random,1,984 576 878 544 910 497 433 611,5.14217,5.1318,
48,128,read-random-s2,read,random,2,938 755 409 54 926 22 919 401,8.0,8.0,
48,128,write-random-s2,write,random,2,938 755 409 54 926 22 919 401,8.0,8.0,
48,128,mix-random-s2,mix,random,2,938 755 409 54 926 22 919 401,5.10844,5.116,
48,128,mix-zero-s2,mix,zero,2,0 0 0 0 0 0 0 0,5.09718,5.0982,
48,128,read-random-s3,read,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
48,128,write-random-s3,write,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
48,128,mix-random-s3,mix,random,3,984 290 56 744 431 1003 998 527,5.13819,5.135,
48,128,mix-zero-s3,mix,zero,3,0 0 0 0 0 0 0 0,5.11601,5.1114,
48,128,read-random-s4,read,random,4,960 403 926 280 298 324 1013 244,8.0,8.0,
48,128,write-random-s4,write,random,4,960 403 926 280 298 324 1013 244,8.0,8.0,
48,128,mix-random-s4,mix,random,4,960 403 926 280 298 324 1013 244,5.11393,5.122,
48,128,mix-zero-s4,mix,zero,4,0 0 0 0 0 0 0 0,5.11633,5.1144,
48,192,read-zero-s1,read,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
48,192,read-split1-s1,read,split1,1,0 1 0 1 0 1 0 1,8.0,8.0,
48,192,read-split2-s1,read,split2,1,0 2 0 2 0 2 0 2,8.0,8.0,
48,192,read-host-s1,read,host,1,0 1 2 3 4 5 6 7,8.0,8.0,
48,192,write-zero-s1,write,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
48,192,write-split1-s1,write,split1,1,0 1 0 1 0 1 0 1,8.0,8.0,
48,192,write-split2-s1,write,split2,1,0 2 0 2 0 2 0 2,8.0,8.0,
48,192,write-host-s1,write,host,1,0 1 2 3 4 5 6 7,8.0,8.0,
48,192,mix-zero-s1,mix,zero,1,0 0 0 0 0 0 0 0,5.28364,5.2812,
48,192,read-random-s1,read,random,1,984 576 878 544 910 497 433 611,8.0,8.0,
48,192,write-random-s1,write,random,1,984 576 878 544 910 497 433 611,8.0,8.0,
48,192,mix-random-s1,mix,random,1,984 576 878 544 910 497 433 611,5.29613,5.2902,
48,192,read-random-s2,read,random,2,938 755 409 54 926 22 919 401,8.0,8.0,
48,192,write-random-s2,write,random,2,938 755 409 54 926 22 919 401,8.0,8.0,
48,192,mix-random-s2,mix,random,2,938 755 409 54 926 22 919 401,5.26144,5.2582,
48,192,mix-zero-s2,mix,zero,2,0 0 0 0 0 0 0 0,5.27132,5.272,
48,192,read-random-s3,read,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
48,192,write-random-s3,write,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
48,192,mix-random-s3,mix,random,3,984 290 56 744 431 1003 998 527,5.28744,5.2904,
48,192,mix-zero-s3,mix,zero,3,0 0 0 0 0 0 0 0,5.27126,5.269,
48,192,read-random-s4,read,random,4,960 403 926 280 298 324 1013 244,8.0,8.0,
48,192,write-random-s4,write,random,4,960 403 926 280 298 324 1013 244,8.0,8.0,
48,192,mix-random-s4,mix,random,4,960 403 926 280 298 324 1013 244,5.27239,5.2762,
48,192,mix-zero-s4,mix,zero,4,0 0 0 0 0 0 0 0,5.28638,5.2816,
48,256,read-zero-s1,read,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
48,256,read-split1-s1,read,split1,1,0 1 0 1 0 1 0 1,8.0,8.0,
48,256,read-split2-s1,read,split2,1,0 2 0 2 0 2 0 2,8.0,8.0,
48,256,read-host-s1,read,host,1,0 1 2 3 4 5 6 7,8.0,8.0,
48,256,write-zero-s1,write,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
48,256,write-split1-s1,write,split1,1,0 1 0 1 0 1 0 1,8.0,8.0,
48,256,write-split2-s1,write,split2,1,0 2 0 2 0 2 0 2,8.0,8.0,
48,256,write-host-s1,write,host,1,0 1 2 3 4 5 6 7,8.0,8.0,
48,256,mix-zero-s1,mix,zero,1,0 0 0 0 0 0 0 0,5.96614,5.9684,
48,256,read-random-s1,read,random,1,984 576 878 544 910 497 433 611,8.0,8.0,
48,256,write-random-s1,write,random,1,984 576 878 544 910 497 433 611,8.0,8.0,
48,256,mix-random-s1,mix,random,1,984 576 878 544 910 497 433 611,5.96683,5.9658,
48,256,read-random-s2,read,random,2,938 755 409 54 926 22 919 401,8.0,8.0,
48,256,write-random-s2,write,random,2,938 755 409 54 926 22 919 401,8.0,8.0,
48,256,mix-random-s2,mix,random,2,938 755 409 54 926 22 919 401,5.96605,5.9688,
48,256,mix-zero-s2,mix,zero,2,0 0 0 0 0 0 0 0,5.96667,5.9686,
48,256,read-random-s3,read,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
48,256,write-random-s3,write,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
48,256,mix-random-s3,mix,random,3,984 290 56 744 431 1003 998 527,5.96446,5.9646,
48,256,mix-zero-s3,mix,zero,3,0 0 0 0 0 0 0 0,5.96133,5.964,
48,256,read-random-s4,read,random,4,960 403 926 280 298 324 1013 244,8.0,8.0,
48,256,write-random-s4,write,random,4,960 403 926 280 298 324 1013 244,8.0,8.0,
48,256,mix-random-s4,mix,random,4,960 403 926 280 298 324 1013 244,5.96769,5.975,
48,256,mix-zero-s4,mix,zero,4,0 0 0 0 0 0 0 0,5.98225,5.9732,
48,300,read-zero-s1,read,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
48,300,read-split1-s1,read,split1,1,0 1 0 1 0 1 0 1,8.0,8.0,
48,300,read-split2-s1,read,split2,1,0 2 0 2 0 2 0 2,8.0,8.0,
48,300,read-host-s1,read,host,1,0 1 2 3 4 5 6 7,8.0,8.0,
48,300,write-zero-s1,write,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
48,300,write-split1-s1,write,split1,1,0 1 0 1 0 1 0 1,8.0,8.0,
48,300,write-split2-s1,write,split2,1,0 2 0 2 0 2 0 2,8.0,8.0,
48,300,write-host-s1,write,host,1,0 1 2 3 4 5 6 7,8.0,8.0,
48,300,mix-zero-s1,mix,zero,1,0 0 0 0 0 0 0 0,6.76109,6.7602,
48,300,read-random-s1,read,random,1,984 576 878 544 910 497 433 611,8.0,8.0,
48,300,write-random-s1,write,random,1,984 576 878 544 910 497 433 611,8.0,8.0,
48,300,mix-random-s1,mix,random,1,984 576 878 544 910 497 433 611,6.75893,6.7576,
48,300,read-random-s2,read,random,2,938 755 409 54 926 22 919 401,8.0,8.0,
48,300,write-random-s2,write,random,2,938 755 409 54 926 22 919 401,8.0,8.0,
48,300,mix-random-s2,mix,random,2,938 755 409 54 926 22 919 401,6.75318,6.755,
48,300,mix-zero-s2,mix,zero,2,0 0 0 0 0 0 0 0,6.75707,6.7608,
48,300,read-random-s3,read,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
48,300,write-random-s3,write,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
48,300,mix-random-s3,mix,random,3,984 290 56 744 431 1003 998 527,6.75614,6.7564,
48,300,mix-zero-s3,mix,zero,3,0 0 0 0 0 0 0 0,6.74987,6.756,
48,300,read-random-s4,read,random,4,960 403 926 280 298 324 1013 244,8.0,8.0,
48,300,write-random-s4,write,random,4,960 403 926 280 298 324 1013 244,8.0,8.0,
48,300,mix-random-s4,mix,random,4,960 403 926 280 298 324 1013 244,6.75848,6.76,
48,300,mix-zero-s4,mix,zero,4,0 0 0 0 0 0 0 0,6.7676,6.7678,
64,16,read-zero-s1,read,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
64,16,read-split1-s1,read,split1,1,0 1 0 1 0 1 0 1,8.0,8.0,
64,16,read-split2-s1,read,split2,1,0 2 0 2 0 2 0 2,8.0,8.0,
64,16,read-host-s1,read,host,1,0 1 2 3 4 5 6 7,8.0,8.0,
64,16,write-zero-s1,write,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
64,16,write-split1-s1,write,split1,1,0 1 0 1 0 1 0 1,8.0,8.0,
64,16,write-split2-s1,write,split2,1,0 2 0 2 0 2 0 2,8.0,8.0,
64,16,write-host-s1,write,host,1,0 1 2 3 4 5 6 7,8.0,8.0,
64,16,mix-zero-s1,mix,zero,1,0 0 0 0 0 0 0 0,5.01971,5.0342,
64,16,read-random-s1,read,random,1,984 576 878 544 910 497 433 611,8.0,8.0,
64,16,write-random-s1,write,random,1,984 576 878 544 910 497 433 611,8.0,8.0,
64,16,mix-random-s1,mix,random,1,984 576 878 544 910 497 433 611,5.04333,5.0256,
64,16,read-random-s2,read,random,2,938 755 409 54 926 22 919 401,8.0,8.0,
64,16,write-random-s2,write,random,2,938 755 409 54 926 22 919 401,8.0,8.0,
64,16,mix-random-s2,mix,random,2,938 755 409 54 926 22 919 401,5.07636,5.08,
64,16,mix-zero-s2,mix,zero,2,0 0 0 0 0 0 0 0,5.06723,5.0648,
64,16,read-random-s3,read,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
64,16,write-random-s3,write,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
64,16,mix-random-s3,mix,random,3,984 290 56 744 431 1003 998 527,5.0545,5.052,
64,16,mix-zero-s3,mix,zero,3,0 0 0 0 0 0 0 0,5.02283,5.0312,
64,16,read-random-s4,read,random,4,960 403 926 280 298 324 1013 244,8.0,8.0,
64,16,write-random-s4,write,random,4,960 403 926 280 298 324 1013 244,8.0,8.0,
64,16,mix-random-s4,mix,random,4,960 403 926 280 298 324 1013 244,5.0395,5.0452,
64,16,mix-zero-s4,mix,zero,4,0 0 0 0 0 0 0 0,5.04507,5.0612,
64,128,read-zero-s1,read,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
64,128,read-split1-s1,read,split1,1,0 1 0 1 0 1 0 1,8.0,8.0016,
64,128,read-split2-s1,read,split2,1,0 2 0 2 0 2 0 2,8.0,8.0032,
64,128,read-host-s1,read,host,1,0 1 2 3 4 5 6 7,8.0,8.0024,
64,128,write-zero-s1,write,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
64,128,write-split1-s1,write,split1,1,0 1 0 1 0 1 0 1,8.0,8.0,
64,128,write-split2-s1,write,split2,1,0 2 0 2 0 2 0 2,8.0,8.0,
64,128,write-host-s1,write,host,1,0 1 2 3 4 5 6 7,8.0,8.0,
64,128,mix-zero-s1,mix,zero,1,0 0 0 0 0 0 0 0,5.04191,5.0536,
64,128,read-random-s1,read,random,1,984 576 878 544 910 497 433 611,8.0,8.0024,
64,128,write-random-s1,write,random,1,984 576 878 544 910 497 433 611,8.0,8.0,
64,128,mix-random-s1,mix,random,1,984 576 878 544 910 497 433 611,5.06355,5.0528,
64,128,read-random-s2,read,random,2,938 755 409 54 926 22 919 401,8.0,8.0024,
64,128,write-random-s2,write,random,2,938 755 409 54 926 22 919 401,8.0,8.0,
64,128,mix-random-s2,mix,random,2,938 755 409 54 926 22 919 401,5.07198,5.0764,
64,128,mix-zero-s2,mix,zero,2,0 0 0 0 0 0 0 0,5.06915,5.0664,
64,128,read-random-s3,read,random,3,984 290 56 744 431 1003 998 527,8.0,8.0032,
64,128,write-random-s3,write,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
64,128,mix-random-s3,mix,random,3,984 290 56 744 431 1003 998 527,5.08154,5.0824,
64,128,mix-zero-s3,mix,zero,3,0 0 0 0 0 0 0 0,5.06496,5.0556,
64,128,read-random-s4,read,random,4,960 403 926 280 298 324 1013 244,8.0,8.0024,
64,128,write-random-s4,write,random,4,960 403 926 280 298 324 1013 244,8.0,8.0,
64,128,mix-random-s4,mix,random,4,960 403 926 280 298 324 1013 244,5.05178,5.061,
64,128,mix-zero-s4,mix,zero,4,0 0 0 0 0 0 0 0,5.05323,5.0628,
64,256,read-zero-s1,read,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
64,256,read-split1-s1,read,split1,1,0 1 0 1 0 1 0 1,8.0,8.0016,
64,256,read-split2-s1,read,split2,1,0 2 0 2 0 2 0 2,8.0,8.0032,
64,256,read-host-s1,read,host,1,0 1 2 3 4 5 6 7,8.0,8.0024,
64,256,write-zero-s1,write,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
64,256,write-split1-s1,write,split1,1,0 1 0 1 0 1 0 1,8.0,8.0,
64,256,write-split2-s1,write,split2,1,0 2 0 2 0 2 0 2,8.0,8.0,
64,256,write-host-s1,write,host,1,0 1 2 3 4 5 6 7,8.0,8.0,
64,256,mix-zero-s1,mix,zero,1,0 0 0 0 0 0 0 0,5.21278,5.2092,
64,256,read-random-s1,read,random,1,984 576 878 544 910 497 433 611,8.0,8.0024,
64,256,write-random-s1,write,random,1,984 576 878 544 910 497 433 611,8.0,8.0,
64,256,mix-random-s1,mix,random,1,984 576 878 544 910 497 433 611,5.23153,5.2298,
64,256,read-random-s2,read,random,2,938 755 409 54 926 22 919 401,8.0,8.0024,
64,256,write-random-s2,write,random,2,938 755 409 54 926 22 919 401,8.0,8.0,
64,256,mix-random-s2,mix,random,2,938 755 409 54 926 22 919 401,5.19942,5.1974,
64,256,mix-zero-s2,mix,zero,2,0 0 0 0 0 0 0 0,5.18742,5.1916,
64,256,read-random-s3,read,random,3,984 290 56 744 431 1003 998 527,8.0,8.0032,
64,256,write-random-s3,write,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
64,256,mix-random-s3,mix,random,3,984 290 56 744 431 1003 998 527,5.22851,5.2282,
64,256,mix-zero-s3,mix,zero,3,0 0 0 0 0 0 0 0,5.19483,5.2012,
64,256,read-random-s4,read,random,4,960 403 926 280 298 324 1013 244,8.0,8.0024,
64,256,write-random-s4,write,random,4,960 403 926 280 298 324 1013 244,8.0,8.0,
64,256,mix-random-s4,mix,random,4,960 403 926 280 298 324 1013 244,5.19445,5.1988,
64,256,mix-zero-s4,mix,zero,4,0 0 0 0 0 0 0 0,5.19526,5.1954,
64,384,read-zero-s1,read,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
64,384,read-split1-s1,read,split1,1,0 1 0 1 0 1 0 1,8.0,8.0016,
64,384,read-split2-s1,read,split2,1,0 2 0 2 0 2 0 2,8.0,8.0032,
64,384,read-host-s1,read,host,1,0 1 2 3 4 5 6 7,8.0,8.0024,
64,384,write-zero-s1,write,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
64,384,write-split1-s1,write,split1,1,0 1 0 1 0 1 0 1,8.0,8.0,
64,384,write-split2-s1,write,split2,1,0 2 0 2 0 2 0 2,8.0,8.0,
64,384,write-host-s1,write,host,1,0 1 2 3 4 5 6 7,8.0,8.0,
64,384,mix-zero-s1,mix,zero,1,0 0 0 0 0 0 0 0,6.41129,6.4108,
64,384,read-random-s1,read,random,1,984 576 878 544 910 497 433 611,8.0,8.0024,
64,384,write-random-s1,write,random,1,984 576 878 544 910 497 433 611,8.0,8.0,
64,384,mix-random-s1,mix,random,1,984 576 878 544 910 497 433 611,6.41201,6.4146,
64,384,read-random-s2,read,random,2,938 755 409 54 926 22 919 401,8.0,8.0024,
64,384,write-random-s2,write,random,2,938 755 409 54 926 22 919 401,8.0,8.0,
64,384,mix-random-s2,mix,random,2,938 755 409 54 926 22 919 401,6.41149,6.4116,
64,384,mix-zero-s2,mix,zero,2,0 0 0 0 0 0 0 0,6.41375,6.4118,
64,384,read-random-s3,read,random,3,984 290 56 744 431 1003 998 527,8.0,8.0032,
64,384,write-random-s3,write,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
64,384,mix-random-s3,mix,random,3,984 290 56 744 431 1003 998 527,6.41251,6.4122,
64,384,mix-zero-s3,mix,zero,3,0 0 0 0 0 0 0 0,6.41271,6.4118,
64,384,read-random-s4,read,random,4,960 403 926 280 298 324 1013 244,8.0,8.0024,
64,384,write-random-s4,write,random,4,960 403 926 280 298 324 1013 244,8.0,8.0,
64,384,mix-random-s4,mix,random,4,960 403 926 280 298 324 1013 244,6.41284,6.4134,
64,384,mix-zero-s4,mix,zero,4,0 0 0 0 0 0 0 0,6.41041,6.408,
64,448,read-zero-s1,read,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
64,448,read-split1-s1,read,split1,1,0 1 0 1 0 1 0 1,8.0,8.0016,
64,448,read-split2-s1,read,split2,1,0 2 0 2 0 2 0 2,8.0,8.0032,
64,448,read-host-s1,read,host,1,0 1 2 3 4 5 6 7,8.0,8.0024,
64,448,write-zero-s1,write,zero,1,0 0 0 0 0 0 0 0,8.0,8.0,
64,448,write-split1-s1,write,split1,1,0 1 0 1 0 1 0 1,8.0,8.0,
64,448,write-split2-s1,write,split2,1,0 2 0 2 0 2 0 2,8.0,8.0,
64,448,write-host-s1,write,host,1,0 1 2 3 4 5 6 7,8.0,8.0,
64,448,mix-zero-s1,mix,zero,1,0 0 0 0 0 0 0 0,7.3515,7.3556,
64,448,read-random-s1,read,random,1,984 576 878 544 910 497 433 611,8.0,8.0024,
64,448,write-random-s1,write,random,1,984 576 878 544 910 497 433 611,8.0,8.0,
64,448,mix-random-s1,mix,random,1,984 576 878 544 910 497 433 611,7.34862,7.3564,
64,448,read-random-s2,read,random,2,938 755 409 54 926 22 919 401,8.0,8.0024,
64,448,write-random-s2,write,random,2,938 755 409 54 926 22 919 401,8.0,8.0,
64,448,mix-random-s2,mix,random,2,938 755 409 54 926 22 919 401,7.3458,7.3482,
64,448,mix-zero-s2,mix,zero,2,0 0 0 0 0 0 0 0,7.35707,7.3522,
64,448,read-random-s3,read,random,3,984 290 56 744 431 1003 998 527,8.0,8.0032,
64,448,write-random-s3,write,random,3,984 290 56 744 431 1003 998 527,8.0,8.0,
64,448,mix-random-s3,mix,random,3,984 290 56 744 431 1003 998 527,7.35344,7.3524,
64,448,mix-zero-s3,mix,zero,3,0 0 0 0 0 0 0 0,7.34905,7.3542,
64,448,read-random-s4,read,random,4,960 403 926 280 298 324 1013 244,8.0,8.0024,
64,448,write-random-s4,write,random,4,960 403 926 280 298 324 1013 244,8.0,8.0,
64,448,mix-random-s4,mix,random,4,960 403 926 280 298 324 1013 244,7.34667,7.3528,
64,448,mix-zero-s4,mix,zero,4,0 0 0 0 0 0 0 0,7.35588,7.3548,
