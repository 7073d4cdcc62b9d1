draw,column,row
sign-off,0,11
sign-off,1,10
sign-off,2,2
sign-off,2,9
sign-off,3,7
sign-off,3,9
sign-off,4,9
sign-off,5,2
sign-off,6,1
sign-off,6,2
sign-off,6,7
sign-off,6,9
sign-off,6,10
sign-off,7,1
sign-off,7,3
sign-off,7,8
sign-off,8,0
sign-off,8,5
sign-off,8,6
sign-off,8,9
sign-off,8,10
sign-off,8,11
sign-off,9,5
sign-off,9,10
sign-off,9,11
sign-off,10,0
sign-off,10,1
sign-off,10,8
sign-off,10,10
sign-off,11,1
sign-off,11,4
sign-off,12,2
sign-off,12,11
sign-off,13,1
sign-off,13,7
sign-off,14,1
sign-off,14,8
sign-off,14,9
sign-off,14,10
sign-off,14,11
sign-off,15,0
sign-off,15,7
sign-off,15,9
sign-off,16,1
sign-off,16,3
sign-off,16,8
sign-off,16,9
sign-off,16,10
sign-off,17,1
sign-off,17,4
sign-off,17,8
sign-off,17,9
sign-off,18,1
sign-off,18,2
sign-off,18,3
sign-off,18,8
sign-off,18,9
sign-off,21,9
sign-off,22,9
sign-off,23,10
seed4,0,10
seed4,1,9
seed4,2,11
seed4,3,10
seed4,4,9
seed4,4,10
seed4,5,1
seed4,6,0
seed4,6,3
seed4,6,5
seed4,6,6
seed4,6,9
seed4,7,4
seed4,7,7
seed4,7,11
seed4,8,0
seed4,8,1
seed4,8,8
seed4,9,1
seed4,9,2
seed4,9,6
seed4,9,7
seed4,9,9
seed4,9,11
seed4,10,3
seed4,10,4
seed4,10,9
seed4,10,11
seed4,11,3
seed4,11,7
seed4,12,0
seed4,12,5
seed4,12,8
seed4,12,9
seed4,13,1
seed4,13,7
seed4,13,9
seed4,14,2
seed4,14,6
seed4,14,10
seed4,15,0
seed4,15,1
seed4,15,3
seed4,15,4
seed4,15,8
seed4,16,1
seed4,16,6
seed4,16,8
seed4,16,10
seed4,17,2
seed4,17,10
seed4,18,1
seed4,18,5
seed4,18,6
seed4,18,7
seed4,20,10
seed4,20,11
seed4,22,1
seed4,22,10
seed4,23,7
seed5,0,11
seed5,2,2
seed5,3,9
seed5,3,10
seed5,4,9
seed5,4,11
seed5,6,0
seed5,6,1
seed5,6,2
seed5,6,6
seed5,6,7
seed5,6,8
seed5,7,4
seed5,7,7
seed5,7,10
seed5,8,1
seed5,8,3
seed5,8,4
seed5,8,6
seed5,9,4
seed5,9,7
seed5,9,8
seed5,10,0
seed5,10,3
seed5,10,6
seed5,10,9
seed5,10,10
seed5,10,11
seed5,11,0
seed5,11,2
seed5,11,8
seed5,11,9
seed5,12,1
seed5,12,4
seed5,12,10
seed5,13,2
seed5,13,4
seed5,13,7
seed5,13,8
seed5,13,9
seed5,14,0
seed5,14,3
seed5,14,4
seed5,14,7
seed5,14,10
seed5,15,1
seed5,15,7
seed5,16,0
seed5,16,4
seed5,16,8
seed5,17,0
seed5,17,8
seed5,18,3
seed5,19,7
seed5,19,9
seed5,20,10
seed5,21,9
seed5,21,10
seed5,23,10
seed5,24,10
seed10,0,10
seed10,1,10
seed10,2,1
seed10,2,2
seed10,2,10
seed10,4,9
seed10,5,0
seed10,6,0
seed10,6,2
seed10,6,3
seed10,6,6
seed10,6,7
seed10,6,9
seed10,6,10
seed10,7,1
seed10,7,6
seed10,7,10
seed10,8,4
seed10,8,5
seed10,8,9
seed10,9,2
seed10,9,5
seed10,9,11
seed10,10,5
seed10,10,9
seed10,10,11
seed10,11,3
seed10,11,4
seed10,11,10
seed10,12,6
seed10,12,7
seed10,12,8
seed10,12,9
seed10,12,11
seed10,13,7
seed10,13,8
seed10,13,10
seed10,14,1
seed10,14,2
seed10,14,7
seed10,14,8
seed10,14,10
seed10,15,2
seed10,15,6
seed10,15,8
seed10,16,7
seed10,16,8
seed10,17,2
seed10,17,7
seed10,18,0
seed10,18,3
seed10,18,6
seed10,18,10
seed10,18,11
seed10,19,10
seed10,20,9
seed10,21,10
seed10,21,11
seed10,22,9
seed10,22,11
seed12,0,11
seed12,1,11
seed12,2,9
seed12,3,10
seed12,5,10
seed12,5,11
seed12,6,3
seed12,6,7
seed12,6,10
seed12,7,2
seed12,7,3
seed12,7,5
seed12,7,9
seed12,8,1
seed12,8,2
seed12,8,5
seed12,8,6
seed12,8,9
seed12,9,3
seed12,9,5
seed12,9,8
seed12,9,10
seed12,10,3
seed12,10,4
seed12,10,5
seed12,11,0
seed12,11,3
seed12,11,4
seed12,11,7
seed12,12,2
seed12,12,6
seed12,12,8
seed12,13,0
seed12,13,3
seed12,13,8
seed12,14,4
seed12,14,5
seed12,14,6
seed12,14,7
seed12,15,5
seed12,15,7
seed12,15,8
seed12,15,9
seed12,15,10
seed12,16,2
seed12,16,3
seed12,16,8
seed12,16,11
seed12,17,6
seed12,17,9
seed12,17,10
seed12,18,0
seed12,18,8
seed12,20,2
seed12,20,11
seed12,21,8
seed12,21,9
seed12,22,0
seed12,22,9
seed12,22,10
seed3,1,9
seed3,1,10
seed3,2,1
seed3,2,10
seed3,3,10
seed3,4,7
seed3,5,2
seed3,5,4
seed3,5,10
seed3,6,1
seed3,6,4
seed3,6,5
seed3,6,6
seed3,6,7
seed3,6,9
seed3,6,11
seed3,7,8
seed3,7,10
seed3,8,1
seed3,8,4
seed3,8,5
seed3,8,6
seed3,8,9
seed3,9,3
seed3,9,4
seed3,10,2
seed3,10,6
seed3,10,11
seed3,11,0
seed3,11,1
seed3,11,2
seed3,11,3
seed3,11,5
seed3,11,8
seed3,12,8
seed3,13,2
seed3,13,5
seed3,13,8
seed3,13,10
seed3,14,2
seed3,15,0
seed3,15,1
seed3,15,2
seed3,16,1
seed3,17,3
seed3,18,3
seed3,18,4
seed3,18,8
seed3,18,9
seed3,19,1
seed3,19,11
seed3,20,0
seed3,20,9
seed3,20,11
seed3,21,10
seed3,21,11
seed3,22,1
seed3,22,5
seed3,22,9
seed3,24,10
seed7,1,9
seed7,1,10
seed7,2,1
seed7,2,3
seed7,3,11
seed7,5,10
seed7,5,11
seed7,6,0
seed7,6,1
seed7,6,3
seed7,7,0
seed7,7,2
seed7,7,5
seed7,8,4
seed7,8,5
seed7,8,9
seed7,8,10
seed7,9,1
seed7,9,3
seed7,9,4
seed7,9,5
seed7,9,7
seed7,9,8
seed7,9,9
seed7,10,3
seed7,10,4
seed7,10,6
seed7,10,7
seed7,10,8
seed7,10,11
seed7,11,1
seed7,11,3
seed7,11,4
seed7,11,6
seed7,12,3
seed7,12,4
seed7,12,5
seed7,13,8
seed7,13,9
seed7,13,10
seed7,14,1
seed7,14,2
seed7,14,4
seed7,14,8
seed7,14,10
seed7,15,5
seed7,15,8
seed7,15,9
seed7,16,10
seed7,17,6
seed7,18,8
seed7,18,10
seed7,18,11
seed7,19,11
seed7,21,2
seed7,21,5
seed7,21,9
seed7,21,10
seed7,22,11
seed7,23,11
