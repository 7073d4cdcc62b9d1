draw,column,row
full,0,5
full,0,6
full,0,7
full,1,8
full,1,9
full,1,10
full,2,9
full,2,11
full,3,8
full,3,9
full,3,11
full,4,7
full,5,4
full,5,5
full,5,8
full,5,9
full,5,10
full,6,5
full,6,6
full,6,7
full,7,4
full,7,7
full,7,9
full,7,11
full,8,3
full,8,9
full,8,10
full,8,11
full,9,4
full,9,9
full,9,10
full,9,11
full,10,5
full,10,6
full,10,7
full,10,9
full,10,11
full,11,5
full,11,6
full,12,8
full,13,6
full,13,10
full,14,2
full,14,5
full,14,9
full,14,10
full,15,10
full,16,10
full,17,4
full,17,5
full,17,6
full,17,9
full,18,9
full,18,10
full,20,5
full,22,2
full,22,8
full,23,10
full,23,11
full,24,9
seed1,1,5
seed1,1,7
seed1,1,11
seed1,2,7
seed1,2,8
seed1,2,9
seed1,2,10
seed1,3,6
seed1,5,10
seed1,5,11
seed1,6,4
seed1,6,8
seed1,6,9
seed1,6,10
seed1,6,11
seed1,7,5
seed1,7,6
seed1,7,9
seed1,7,11
seed1,8,0
seed1,8,6
seed1,8,8
seed1,8,10
seed1,8,11
seed1,9,5
seed1,9,7
seed1,9,9
seed1,10,5
seed1,10,6
seed1,10,8
seed1,10,10
seed1,11,8
seed1,11,11
seed1,12,8
seed1,12,9
seed1,12,10
seed1,13,6
seed1,13,7
seed1,13,10
seed1,13,11
seed1,14,9
seed1,14,10
seed1,15,6
seed1,15,8
seed1,16,5
seed1,16,6
seed1,16,10
seed1,17,5
seed1,17,8
seed1,17,9
seed1,20,7
seed1,20,8
seed1,20,11
seed1,21,5
seed1,21,7
seed1,22,11
seed1,23,5
seed1,23,9
seed1,23,11
seed1,24,9
seed2,1,8
seed2,1,10
seed2,1,11
seed2,2,2
seed2,2,5
seed2,2,6
seed2,2,7
seed2,2,8
seed2,2,11
seed2,3,7
seed2,4,5
seed2,4,7
seed2,4,9
seed2,4,10
seed2,4,11
seed2,5,5
seed2,5,10
seed2,6,6
seed2,6,8
seed2,6,9
seed2,6,10
seed2,7,5
seed2,7,6
seed2,7,7
seed2,7,10
seed2,7,11
seed2,8,5
seed2,9,3
seed2,9,6
seed2,9,10
seed2,10,5
seed2,10,6
seed2,11,6
seed2,12,6
seed2,12,7
seed2,12,8
seed2,12,9
seed2,13,6
seed2,13,9
seed2,14,6
seed2,14,7
seed2,14,11
seed2,15,9
seed2,16,6
seed2,16,10
seed2,17,11
seed2,18,4
seed2,19,4
seed2,19,7
seed2,20,5
seed2,20,7
seed2,20,8
seed2,21,5
seed2,21,8
seed2,21,9
seed2,22,8
seed2,23,5
seed2,23,6
seed2,23,8
seed2,23,11
seed3,0,6
seed3,0,8
seed3,0,10
seed3,1,5
seed3,1,8
seed3,2,6
seed3,3,6
seed3,3,10
seed3,4,5
seed3,4,6
seed3,4,11
seed3,5,5
seed3,5,8
seed3,5,9
seed3,6,5
seed3,6,6
seed3,6,9
seed3,6,11
seed3,7,4
seed3,7,10
seed3,7,11
seed3,8,6
seed3,8,7
seed3,8,8
seed3,8,9
seed3,9,5
seed3,9,6
seed3,9,8
seed3,10,6
seed3,10,10
seed3,11,9
seed3,12,7
seed3,12,8
seed3,13,5
seed3,13,9
seed3,14,8
seed3,15,5
seed3,15,6
seed3,15,7
seed3,15,9
seed3,15,11
seed3,16,6
seed3,17,6
seed3,17,9
seed3,17,10
seed3,18,6
seed3,18,7
seed3,18,8
seed3,18,10
seed3,19,4
seed3,19,5
seed3,19,10
seed3,20,6
seed3,20,9
seed3,20,11
seed3,22,8
seed3,23,8
seed3,24,7
seed3,24,8
seed3,24,10
seed4,0,6
seed4,1,6
seed4,2,4
seed4,2,9
seed4,3,7
seed4,3,8
seed4,3,10
seed4,3,11
seed4,4,6
seed4,4,11
seed4,6,4
seed4,6,5
seed4,6,6
seed4,6,9
seed4,6,11
seed4,7,8
seed4,7,11
seed4,8,1
seed4,8,5
seed4,8,7
seed4,8,8
seed4,8,9
seed4,8,11
seed4,9,5
seed4,9,9
seed4,9,11
seed4,10,8
seed4,11,6
seed4,11,8
seed4,11,9
seed4,11,10
seed4,12,7
seed4,12,8
seed4,13,5
seed4,13,6
seed4,13,9
seed4,14,8
seed4,15,5
seed4,15,8
seed4,15,9
seed4,16,0
seed4,16,5
seed4,16,8
seed4,16,9
seed4,16,10
seed4,17,6
seed4,17,7
seed4,18,8
seed4,19,4
seed4,20,5
seed4,20,6
seed4,20,8
seed4,20,9
seed4,21,6
seed4,21,9
seed4,22,5
seed4,22,7
seed4,22,11
seed4,23,10
seed4,24,8
seed5,0,0
seed5,1,7
seed5,1,8
seed5,1,10
seed5,2,5
seed5,2,8
seed5,2,10
seed5,3,5
seed5,3,8
seed5,3,9
seed5,3,10
seed5,4,5
seed5,4,8
seed5,4,10
seed5,5,5
seed5,5,8
seed5,6,3
seed5,6,5
seed5,6,6
seed5,6,8
seed5,6,9
seed5,6,11
seed5,7,2
seed5,7,8
seed5,8,6
seed5,8,10
seed5,9,5
seed5,9,6
seed5,10,6
seed5,10,7
seed5,10,8
seed5,11,5
seed5,11,10
seed5,12,7
seed5,12,9
seed5,13,10
seed5,14,9
seed5,15,5
seed5,15,6
seed5,15,7
seed5,15,8
seed5,16,8
seed5,16,9
seed5,17,6
seed5,17,7
seed5,17,8
seed5,19,7
seed5,20,6
seed5,20,8
seed5,21,5
seed5,21,7
seed5,21,8
seed5,21,9
seed5,21,11
seed5,22,4
seed5,23,8
seed5,23,10
seed5,23,11
seed5,24,8
seed5,24,10
seed6,0,5
seed6,0,8
seed6,0,9
seed6,1,5
seed6,1,7
seed6,1,9
seed6,2,6
seed6,2,8
seed6,2,11
seed6,3,5
seed6,3,6
seed6,3,8
seed6,3,9
seed6,4,6
seed6,5,8
seed6,7,7
seed6,7,8
seed6,8,8
seed6,8,11
seed6,9,6
seed6,9,9
seed6,10,5
seed6,11,5
seed6,11,7
seed6,12,5
seed6,12,7
seed6,12,9
seed6,12,10
seed6,12,11
seed6,13,5
seed6,13,6
seed6,13,8
seed6,13,9
seed6,13,10
seed6,14,5
seed6,14,7
seed6,14,9
seed6,14,10
seed6,15,6
seed6,15,7
seed6,15,9
seed6,16,5
seed6,16,7
seed6,18,3
seed6,18,7
seed6,18,10
seed6,20,7
seed6,20,8
seed6,20,9
seed6,21,5
seed6,21,8
seed6,21,10
seed6,21,11
seed6,22,8
seed6,22,9
seed6,23,5
seed6,23,10
seed6,24,5
seed6,24,7
seed6,24,11
seed7,0,6
seed7,0,8
seed7,0,9
seed7,1,7
seed7,1,8
seed7,1,10
seed7,1,11
seed7,2,6
seed7,2,11
seed7,3,11
seed7,4,5
seed7,4,6
seed7,4,7
seed7,4,10
seed7,5,8
seed7,6,4
seed7,6,5
seed7,6,9
seed7,7,10
seed7,8,7
seed7,8,8
seed7,8,10
seed7,9,4
seed7,9,5
seed7,9,10
seed7,9,11
seed7,10,8
seed7,10,11
seed7,11,5
seed7,11,6
seed7,12,6
seed7,12,7
seed7,13,9
seed7,14,6
seed7,14,11
seed7,15,4
seed7,15,7
seed7,15,8
seed7,15,9
seed7,16,5
seed7,16,8
seed7,16,10
seed7,16,11
seed7,18,4
seed7,18,6
seed7,18,7
seed7,18,8
seed7,19,4
seed7,19,5
seed7,19,10
seed7,20,10
seed7,21,9
seed7,21,11
seed7,22,5
seed7,22,6
seed7,22,8
seed7,23,5
seed7,23,7
seed7,23,9
seed7,24,10
seed8,0,6
seed8,0,9
seed8,0,10
seed8,1,6
seed8,1,10
seed8,2,6
seed8,2,8
seed8,3,7
seed8,3,8
seed8,3,10
seed8,4,6
seed8,4,10
seed8,5,1
seed8,5,10
seed8,6,2
seed8,6,8
seed8,6,9
seed8,6,10
seed8,7,7
seed8,7,9
seed8,7,10
seed8,8,6
seed8,8,10
seed8,9,5
seed8,10,6
seed8,10,8
seed8,10,10
seed8,10,11
seed8,11,7
seed8,11,8
seed8,11,10
seed8,11,11
seed8,12,6
seed8,13,5
seed8,13,8
seed8,13,9
seed8,14,5
seed8,14,6
seed8,14,7
seed8,14,8
seed8,14,9
seed8,15,7
seed8,15,10
seed8,15,11
seed8,16,0
seed8,16,9
seed8,18,9
seed8,18,10
seed8,18,11
seed8,20,6
seed8,20,8
seed8,20,10
seed8,21,6
seed8,23,5
seed8,23,6
seed8,23,9
seed8,23,11
seed8,24,5
seed8,24,7
seed8,24,11
seed9,0,5
seed9,0,7
seed9,1,9
seed9,2,6
seed9,2,8
seed9,2,10
seed9,2,11
seed9,4,4
seed9,4,6
seed9,4,7
seed9,4,8
seed9,5,4
seed9,5,5
seed9,5,7
seed9,5,9
seed9,5,11
seed9,6,7
seed9,6,10
seed9,6,11
seed9,7,0
seed9,8,6
seed9,8,8
seed9,8,11
seed9,9,7
seed9,9,8
seed9,9,9
seed9,9,10
seed9,9,11
seed9,10,6
seed9,10,10
seed9,10,11
seed9,11,8
seed9,11,9
seed9,11,10
seed9,11,11
seed9,12,6
seed9,12,11
seed9,13,8
seed9,14,5
seed9,14,7
seed9,15,3
seed9,15,8
seed9,15,9
seed9,15,11
seed9,16,6
seed9,17,6
seed9,17,7
seed9,17,9
seed9,18,5
seed9,19,4
seed9,19,5
seed9,19,11
seed9,20,10
seed9,21,9
seed9,22,6
seed9,22,10
seed9,23,4
seed9,23,9
seed9,23,11
seed9,24,10
seed10,0,5
seed10,0,7
seed10,1,8
seed10,2,4
seed10,2,5
seed10,2,9
seed10,2,10
seed10,2,11
seed10,3,9
seed10,3,11
seed10,4,1
seed10,4,10
seed10,5,2
seed10,5,4
seed10,5,9
seed10,6,3
seed10,6,10
seed10,7,5
seed10,7,6
seed10,7,11
seed10,8,4
seed10,8,8
seed10,9,5
seed10,9,7
seed10,10,7
seed10,10,8
seed10,11,6
seed10,11,7
seed10,11,10
seed10,12,7
seed10,13,10
seed10,14,4
seed10,14,5
seed10,14,6
seed10,14,9
seed10,14,10
seed10,14,11
seed10,15,5
seed10,15,7
seed10,16,6
seed10,16,10
seed10,16,11
seed10,17,7
seed10,17,9
seed10,17,10
seed10,17,11
seed10,18,5
seed10,18,7
seed10,18,11
seed10,19,6
seed10,19,11
seed10,20,9
seed10,20,11
seed10,21,8
seed10,21,11
seed10,22,6
seed10,22,8
seed10,23,6
seed10,23,7
seed10,24,9
seed11,1,6
seed11,1,7
seed11,1,9
seed11,2,5
seed11,2,6
seed11,2,8
seed11,2,10
seed11,3,4
seed11,3,7
seed11,3,8
seed11,4,5
seed11,4,6
seed11,4,8
seed11,5,7
seed11,5,11
seed11,6,4
seed11,6,5
seed11,6,7
seed11,7,0
seed11,7,4
seed11,7,6
seed11,7,8
seed11,8,6
seed11,8,8
seed11,8,9
seed11,9,5
seed11,9,9
seed11,9,10
seed11,11,9
seed11,11,11
seed11,12,5
seed11,12,8
seed11,12,9
seed11,13,4
seed11,13,6
seed11,13,9
seed11,14,4
seed11,14,8
seed11,15,6
seed11,15,10
seed11,16,7
seed11,16,10
seed11,16,11
seed11,17,5
seed11,17,9
seed11,18,9
seed11,18,11
seed11,19,2
seed11,19,6
seed11,19,10
seed11,20,7
seed11,20,8
seed11,21,8
seed11,22,7
seed11,22,8
seed11,22,9
seed11,23,7
seed11,23,8
seed11,24,7
seed11,24,8
seed12,0,8
seed12,1,9
seed12,1,10
seed12,2,3
seed12,2,5
seed12,3,4
seed12,3,9
seed12,3,10
seed12,4,5
seed12,4,8
seed12,6,7
seed12,7,9
seed12,8,6
seed12,8,7
seed12,8,8
seed12,8,10
seed12,8,11
seed12,9,4
seed12,9,5
seed12,9,6
seed12,9,11
seed12,10,5
seed12,10,7
seed12,10,8
seed12,10,11
seed12,11,5
seed12,11,6
seed12,11,7
seed12,11,8
seed12,11,9
seed12,11,10
seed12,11,11
seed12,13,5
seed12,13,7
seed12,13,10
seed12,14,6
seed12,14,7
seed12,14,11
seed12,15,1
seed12,15,6
seed12,15,7
seed12,15,9
seed12,17,6
seed12,17,7
seed12,17,9
seed12,17,11
seed12,19,2
seed12,19,10
seed12,20,7
seed12,20,10
seed12,21,4
seed12,21,7
seed12,21,8
seed12,21,9
seed12,21,11
seed12,23,7
seed12,23,9
seed12,23,11
seed12,24,6
seed12,24,9
