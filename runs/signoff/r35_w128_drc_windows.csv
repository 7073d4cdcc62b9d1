draw,column,row
seed14,1,11
seed14,2,9
seed14,3,9
seed14,5,7
seed14,5,9
seed14,6,8
seed14,6,9
seed14,6,10
seed14,6,11
seed14,7,2
seed14,7,3
seed14,7,7
seed14,7,9
seed14,7,10
seed14,7,11
seed14,8,3
seed14,8,7
seed14,8,9
seed14,8,11
seed14,9,3
seed14,9,4
seed14,9,8
seed14,9,11
seed14,10,7
seed14,10,10
seed14,10,11
seed14,11,1
seed14,11,2
seed14,11,3
seed14,11,11
seed14,12,8
seed14,13,3
seed14,13,8
seed14,13,9
seed14,14,1
seed14,14,3
seed14,14,10
seed14,15,0
seed14,15,10
seed14,16,3
seed14,16,8
seed14,16,10
seed14,17,0
seed14,17,1
seed14,17,3
seed14,17,8
seed14,17,9
seed14,18,0
seed14,18,3
seed14,18,6
seed14,18,7
seed14,18,8
seed14,19,9
seed14,20,9
seed14,20,10
seed14,21,9
seed14,23,9
seed14,23,11
seed14,24,9
seed14,24,10
seed22,1,10
seed22,2,11
seed22,5,0
seed22,6,6
seed22,6,7
seed22,7,1
seed22,7,2
seed22,7,6
seed22,7,8
seed22,7,9
seed22,8,0
seed22,8,2
seed22,8,3
seed22,8,5
seed22,9,1
seed22,9,2
seed22,9,10
seed22,10,0
seed22,10,3
seed22,10,4
seed22,10,9
seed22,10,10
seed22,11,7
seed22,11,8
seed22,11,10
seed22,12,9
seed22,13,3
seed22,13,6
seed22,13,9
seed22,13,10
seed22,14,0
seed22,14,2
seed22,14,4
seed22,14,5
seed22,14,7
seed22,14,8
seed22,14,10
seed22,15,0
seed22,15,2
seed22,15,3
seed22,15,7
seed22,15,11
seed22,16,1
seed22,16,5
seed22,16,9
seed22,17,3
seed22,17,6
seed22,17,7
seed22,17,8
seed22,17,10
seed22,17,11
seed22,18,1
seed22,18,10
seed22,19,3
seed22,19,10
seed22,21,11
seed22,22,9
seed22,23,9
seed22,23,10
seed22,24,10
seed36,1,10
seed36,2,10
seed36,3,10
seed36,4,9
seed36,5,10
seed36,6,2
seed36,6,3
seed36,6,5
seed36,6,7
seed36,6,9
seed36,7,0
seed36,7,3
seed36,7,5
seed36,7,10
seed36,8,4
seed36,8,8
seed36,9,0
seed36,9,2
seed36,9,8
seed36,9,10
seed36,10,1
seed36,10,3
seed36,10,8
seed36,10,11
seed36,11,0
seed36,11,4
seed36,11,6
seed36,11,8
seed36,11,11
seed36,12,1
seed36,12,5
seed36,13,3
seed36,13,9
seed36,13,10
seed36,13,11
seed36,14,3
seed36,14,10
seed36,14,11
seed36,15,0
seed36,15,4
seed36,15,6
seed36,15,8
seed36,16,1
seed36,16,3
seed36,16,5
seed36,16,7
seed36,16,11
seed36,17,3
seed36,17,4
seed36,17,8
seed36,18,1
seed36,18,2
seed36,18,8
seed36,19,10
seed36,20,10
seed36,21,1
seed36,21,11
seed36,23,11
seed36,24,10
seed36,24,11
seed21,0,9
seed21,1,10
seed21,2,1
seed21,3,1
seed21,3,9
seed21,3,10
seed21,3,11
seed21,4,0
seed21,5,9
seed21,6,0
seed21,6,5
seed21,6,9
seed21,6,10
seed21,7,2
seed21,7,3
seed21,7,6
seed21,7,7
seed21,7,10
seed21,8,1
seed21,8,3
seed21,8,5
seed21,8,6
seed21,8,7
seed21,8,8
seed21,8,10
seed21,9,2
seed21,9,8
seed21,9,10
seed21,10,11
seed21,11,0
seed21,11,9
seed21,12,1
seed21,12,4
seed21,12,7
seed21,12,11
seed21,13,9
seed21,14,5
seed21,14,8
seed21,14,9
seed21,14,10
seed21,15,0
seed21,15,1
seed21,15,2
seed21,15,5
seed21,15,7
seed21,15,8
seed21,15,10
seed21,15,11
seed21,16,6
seed21,17,2
seed21,17,4
seed21,17,5
seed21,17,6
seed21,18,4
seed21,18,5
seed21,18,6
seed21,18,9
seed21,19,11
seed21,20,1
seed21,22,10
