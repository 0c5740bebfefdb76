entries,round_trip,case,op,start,seed,stagger,first_lines,start_delays,interval,window_interval,longest_round_trip,problem,settled_interval
48,349,read-zero-s1,read,zero,1,0,0 0 0 0 0 0 0 0,,8.0,8.0,368,,
48,349,read-split1-s1,read,split1,1,0,0 1 0 1 0 1 0 1,,8.0,8.0,368,,
48,349,read-split2-s1,read,split2,1,0,0 2 0 2 0 2 0 2,,8.00001,8.0,368,,
48,349,read-host-s1,read,host,1,0,0 1 2 3 4 5 6 7,,8.0,8.0,368,,
48,349,write-zero-s1,write,zero,1,0,0 0 0 0 0 0 0 0,,8.0,8.0,349,,
48,349,write-split1-s1,write,split1,1,0,0 1 0 1 0 1 0 1,,8.00001,8.0,349,,
48,349,write-split2-s1,write,split2,1,0,0 2 0 2 0 2 0 2,,8.0,8.0,349,,
48,349,write-host-s1,write,host,1,0,0 1 2 3 4 5 6 7,,8.00001,8.0,349,,
48,349,mix-zero-s1,mix,zero,1,0,0 0 0 0 0 0 0 0,,7.72121,7.7226,364,,
48,349,read-random-s61,read,random,61,0,56 125 844 48 588 810 791 670,,8.0,8.0,368,,
48,349,write-random-s61,write,random,61,0,56 125 844 48 588 810 791 670,,8.0,8.0,349,,
48,349,mix-random-s61,mix,random,61,0,56 125 844 48 588 810 791 670,,7.72581,7.7234,366,,
48,349,mix-zero-s61,mix,zero,61,0,0 0 0 0 0 0 0 0,,7.7259,7.723,364,,
64,480,read-zero-s1,read,zero,1,0,0 0 0 0 0 0 0 0,,8.0,8.0,496,,
64,480,read-split1-s1,read,split1,1,0,0 1 0 1 0 1 0 1,,8.0,8.0016,496,,
64,480,read-split2-s1,read,split2,1,0,0 2 0 2 0 2 0 2,,8.0,8.0032,496,,
64,480,read-host-s1,read,host,1,0,0 1 2 3 4 5 6 7,,8.0,8.0024,496,,
64,480,write-zero-s1,write,zero,1,0,0 0 0 0 0 0 0 0,,8.0,8.0,480,,
64,480,write-split1-s1,write,split1,1,0,0 1 0 1 0 1 0 1,,8.00004,8.0016,480,,
64,480,write-split2-s1,write,split2,1,0,0 2 0 2 0 2 0 2,,8.00052,8.0,480,,8.00006
64,480,write-host-s1,write,host,1,0,0 1 2 3 4 5 6 7,,8.00185,8.004,480,,8.0
64,480,mix-zero-s1,mix,zero,1,0,0 0 0 0 0 0 0 0,,7.83685,7.84,496,,
64,480,read-random-s61,read,random,61,0,56 125 844 48 588 810 791 670,,8.0,8.0024,496,,
64,480,write-random-s61,write,random,61,0,56 125 844 48 588 810 791 670,,8.00001,8.004,480,,
64,480,mix-random-s61,mix,random,61,0,56 125 844 48 588 810 791 670,,7.83608,7.8404,494,,
64,480,mix-zero-s61,mix,zero,61,0,0 0 0 0 0 0 0 0,,7.83802,7.8382,495,,
