draw,column,row
seed15,0,6
seed15,0,7
seed15,0,8
seed15,0,9
seed15,1,11
seed15,2,6
seed15,2,8
seed15,2,9
seed15,3,5
seed15,3,10
seed15,4,5
seed15,4,7
seed15,4,10
seed15,4,11
seed15,5,4
seed15,5,8
seed15,6,5
seed15,6,7
seed15,6,8
seed15,6,10
seed15,7,4
seed15,7,5
seed15,7,8
seed15,8,4
seed15,8,6
seed15,8,10
seed15,9,5
seed15,10,4
seed15,11,8
seed15,12,6
seed15,12,7
seed15,12,8
seed15,13,10
seed15,14,9
seed15,15,8
seed15,16,2
seed15,16,8
seed15,16,9
seed15,16,10
seed15,17,5
seed15,17,7
seed15,17,8
seed15,17,10
seed15,18,5
seed15,18,6
seed15,18,7
seed15,18,11
seed15,19,3
seed15,19,4
seed15,19,8
seed15,19,9
seed15,20,5
seed15,20,8
seed15,20,9
seed15,21,5
seed15,21,8
seed15,22,5
seed15,23,5
seed15,24,6
seed15,24,11
seed17,0,11
seed17,1,6
seed17,1,8
seed17,1,10
seed17,1,11
seed17,2,8
seed17,2,9
seed17,2,11
seed17,3,8
seed17,4,8
seed17,5,6
seed17,5,7
seed17,5,8
seed17,5,10
seed17,5,11
seed17,6,10
seed17,6,11
seed17,7,6
seed17,7,8
seed17,8,4
seed17,8,6
seed17,8,7
seed17,8,9
seed17,9,5
seed17,9,6
seed17,9,10
seed17,9,11
seed17,11,9
seed17,11,10
seed17,12,8
seed17,12,9
seed17,12,10
seed17,13,5
seed17,13,10
seed17,14,5
seed17,14,8
seed17,14,10
seed17,15,4
seed17,15,10
seed17,16,4
seed17,16,6
seed17,16,8
seed17,17,11
seed17,18,5
seed17,18,6
seed17,18,7
seed17,18,9
seed17,18,10
seed17,19,9
seed17,20,4
seed17,20,5
seed17,20,7
seed17,21,5
seed17,21,8
seed17,21,11
seed17,22,6
seed17,22,8
seed17,23,7
seed17,23,8
seed17,24,11
