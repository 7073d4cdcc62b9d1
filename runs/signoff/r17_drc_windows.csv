draw,column,row
full,0,5
full,0,6
full,1,8
full,1,9
full,1,10
full,2,9
full,2,11
full,3,8
full,3,9
full,3,11
full,4,7
full,4,11
full,5,4
full,5,5
full,5,8
full,5,9
full,5,10
full,6,5
full,6,6
full,7,4
full,7,7
full,7,9
full,7,11
full,8,3
full,8,9
full,8,10
full,8,11
full,9,4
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
full,13,9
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
full,18,5
full,18,9
full,18,10
full,20,5
full,22,2
full,22,8
full,23,10
full,23,11
full,24,9
s1,1,5
s1,1,7
s1,1,9
s1,1,11
s1,2,7
s1,2,8
s1,2,9
s1,2,10
s1,3,6
s1,5,10
s1,5,11
s1,6,4
s1,6,8
s1,6,9
s1,6,11
s1,7,5
s1,7,6
s1,7,9
s1,7,11
s1,8,6
s1,8,8
s1,8,10
s1,8,11
s1,9,5
s1,9,7
s1,9,9
s1,10,5
s1,10,6
s1,10,8
s1,10,10
s1,11,8
s1,11,11
s1,12,8
s1,12,9
s1,12,10
s1,13,6
s1,13,7
s1,13,10
s1,13,11
s1,14,9
s1,14,10
s1,15,1
s1,15,6
s1,15,8
s1,16,5
s1,16,6
s1,16,8
s1,16,10
s1,17,5
s1,17,8
s1,20,7
s1,20,8
s1,20,11
s1,21,5
s1,21,7
s1,22,11
s1,23,5
s1,23,9
s1,23,11
s1,24,9
s2,1,8
s2,1,10
s2,1,11
s2,2,2
s2,2,5
s2,2,6
s2,2,7
s2,2,8
s2,2,11
s2,3,7
s2,4,5
s2,4,7
s2,4,9
s2,4,10
s2,4,11
s2,5,5
s2,5,10
s2,6,6
s2,6,8
s2,6,9
s2,6,10
s2,7,5
s2,7,6
s2,7,7
s2,7,10
s2,7,11
s2,8,5
s2,9,3
s2,9,6
s2,9,10
s2,10,5
s2,10,6
s2,11,5
s2,11,6
s2,12,6
s2,12,7
s2,12,8
s2,12,9
s2,13,6
s2,13,8
s2,13,9
s2,14,6
s2,14,7
s2,14,11
s2,16,6
s2,16,10
s2,17,11
s2,18,4
s2,19,4
s2,19,7
s2,20,5
s2,20,7
s2,20,8
s2,21,5
s2,21,9
s2,22,8
s2,23,5
s2,23,6
s2,23,8
s2,23,11
s3,0,6
s3,0,8
s3,1,5
s3,1,8
s3,2,6
s3,3,6
s3,3,10
s3,4,5
s3,4,6
s3,4,11
s3,5,5
s3,5,8
s3,5,9
s3,6,5
s3,6,6
s3,6,9
s3,6,11
s3,7,4
s3,7,10
s3,7,11
s3,8,6
s3,8,7
s3,8,8
s3,8,9
s3,9,5
s3,9,6
s3,9,8
s3,10,6
s3,10,10
s3,11,9
s3,12,5
s3,12,7
s3,12,8
s3,13,9
s3,14,8
s3,15,6
s3,15,7
s3,15,9
s3,15,11
s3,16,6
s3,17,5
s3,17,6
s3,17,9
s3,17,10
s3,18,6
s3,18,7
s3,18,8
s3,18,10
s3,19,4
s3,19,5
s3,19,10
s3,20,6
s3,20,9
s3,20,11
s3,21,11
s3,22,8
s3,23,8
s3,24,7
s3,24,8
s3,24,10
s4,0,6
s4,1,6
s4,2,4
s4,2,9
s4,3,7
s4,3,8
s4,3,10
s4,3,11
s4,4,6
s4,4,11
s4,5,4
s4,6,4
s4,6,5
s4,6,6
s4,6,9
s4,6,11
s4,7,8
s4,7,11
s4,8,5
s4,8,8
s4,8,9
s4,8,11
s4,9,5
s4,9,9
s4,9,11
s4,10,8
s4,11,6
s4,11,8
s4,11,9
s4,11,10
s4,12,7
s4,12,8
s4,13,6
s4,13,9
s4,14,8
s4,15,5
s4,15,8
s4,15,9
s4,16,0
s4,16,5
s4,16,8
s4,16,9
s4,16,10
s4,17,5
s4,17,6
s4,17,7
s4,18,4
s4,18,8
s4,19,4
s4,20,5
s4,20,6
s4,20,8
s4,20,9
s4,21,6
s4,21,9
s4,22,5
s4,22,7
s4,22,11
s4,23,10
s4,24,8
s5,0,0
s5,1,7
s5,1,8
s5,1,10
s5,2,5
s5,2,8
s5,2,10
s5,3,5
s5,3,8
s5,3,9
s5,3,10
s5,4,5
s5,4,8
s5,4,10
s5,5,5
s5,5,8
s5,5,10
s5,6,3
s5,6,5
s5,6,6
s5,6,8
s5,6,9
s5,6,11
s5,7,2
s5,7,8
s5,8,6
s5,8,10
s5,9,5
s5,9,6
s5,10,7
s5,10,8
s5,11,5
s5,11,10
s5,12,7
s5,12,9
s5,13,8
s5,13,10
s5,15,5
s5,15,6
s5,15,7
s5,15,8
s5,16,8
s5,16,9
s5,17,6
s5,17,7
s5,17,8
s5,19,7
s5,20,6
s5,20,8
s5,21,5
s5,21,7
s5,21,8
s5,21,9
s5,21,11
s5,22,4
s5,23,8
s5,23,10
s5,23,11
s5,24,8
s5,24,10
s6,0,5
s6,0,8
s6,0,9
s6,1,5
s6,1,6
s6,1,7
s6,1,9
s6,2,6
s6,2,8
s6,2,11
s6,3,5
s6,3,6
s6,3,8
s6,3,9
s6,4,6
s6,5,8
s6,7,7
s6,7,8
s6,8,11
s6,9,6
s6,9,9
s6,10,4
s6,10,5
s6,11,5
s6,11,7
s6,12,5
s6,12,7
s6,12,9
s6,12,10
s6,12,11
s6,13,5
s6,13,6
s6,13,8
s6,13,9
s6,13,10
s6,14,5
s6,14,7
s6,14,9
s6,14,10
s6,15,6
s6,15,9
s6,16,5
s6,16,7
s6,18,3
s6,18,7
s6,18,10
s6,19,4
s6,20,7
s6,20,8
s6,20,9
s6,21,5
s6,21,8
s6,21,10
s6,21,11
s6,22,8
s6,22,9
s6,23,5
s6,23,10
s6,24,7
s6,24,11
s7,0,6
s7,0,8
s7,0,9
s7,1,7
s7,1,8
s7,1,10
s7,1,11
s7,2,6
s7,2,11
s7,4,2
s7,4,5
s7,4,6
s7,4,7
s7,4,10
s7,4,11
s7,5,8
s7,5,10
s7,6,4
s7,6,5
s7,6,9
s7,8,5
s7,8,10
s7,9,4
s7,9,5
s7,9,10
s7,9,11
s7,10,8
s7,10,11
s7,11,5
s7,11,6
s7,12,6
s7,12,7
s7,13,9
s7,14,6
s7,14,11
s7,15,4
s7,15,7
s7,15,8
s7,15,9
s7,16,5
s7,16,8
s7,16,10
s7,16,11
s7,18,4
s7,18,6
s7,18,7
s7,18,8
s7,19,4
s7,19,5
s7,19,10
s7,20,10
s7,21,9
s7,21,11
s7,22,5
s7,22,6
s7,22,8
s7,23,5
s7,23,7
s7,23,9
s7,24,10
s8,0,6
s8,0,9
s8,0,10
s8,1,6
s8,1,10
s8,2,6
s8,2,8
s8,3,7
s8,3,8
s8,4,6
s8,4,10
s8,5,1
s8,5,10
s8,6,2
s8,6,8
s8,6,9
s8,6,10
s8,7,7
s8,7,9
s8,7,10
s8,9,5
s8,9,8
s8,10,6
s8,10,8
s8,10,10
s8,10,11
s8,11,7
s8,11,8
s8,11,10
s8,12,6
s8,13,5
s8,13,8
s8,13,9
s8,14,5
s8,14,6
s8,14,7
s8,14,8
s8,14,9
s8,15,7
s8,15,10
s8,15,11
s8,16,0
s8,16,8
s8,16,9
s8,16,11
s8,18,5
s8,18,9
s8,18,10
s8,20,4
s8,20,6
s8,20,8
s8,20,10
s8,21,6
s8,22,6
s8,23,5
s8,23,6
s8,23,9
s8,24,5
s8,24,7
s8,24,11
s9,0,5
s9,0,7
s9,1,9
s9,2,6
s9,2,8
s9,2,10
s9,2,11
s9,3,7
s9,4,4
s9,4,6
s9,4,7
s9,4,8
s9,5,4
s9,5,5
s9,5,7
s9,5,9
s9,5,11
s9,6,7
s9,6,9
s9,6,10
s9,6,11
s9,7,0
s9,7,7
s9,7,9
s9,8,6
s9,8,8
s9,8,11
s9,9,7
s9,9,8
s9,9,9
s9,9,10
s9,9,11
s9,10,11
s9,11,8
s9,11,9
s9,11,10
s9,11,11
s9,12,6
s9,12,11
s9,13,8
s9,14,5
s9,14,7
s9,15,3
s9,15,8
s9,15,9
s9,15,11
s9,16,6
s9,17,6
s9,17,7
s9,18,5
s9,19,4
s9,19,11
s9,20,10
s9,21,9
s9,22,6
s9,22,10
s9,23,4
s9,23,9
s9,23,11
s9,24,10
s10,0,5
s10,0,7
s10,1,8
s10,2,4
s10,2,5
s10,2,7
s10,2,9
s10,2,10
s10,2,11
s10,3,9
s10,3,11
s10,4,1
s10,4,10
s10,4,11
s10,5,2
s10,5,4
s10,5,9
s10,5,10
s10,6,3
s10,6,10
s10,7,5
s10,7,6
s10,7,11
s10,8,4
s10,8,5
s10,8,8
s10,9,5
s10,9,7
s10,10,7
s10,11,5
s10,11,6
s10,11,10
s10,12,7
s10,13,10
s10,14,4
s10,14,5
s10,14,6
s10,14,9
s10,14,10
s10,14,11
s10,15,7
s10,16,6
s10,16,10
s10,16,11
s10,17,7
s10,17,10
s10,17,11
s10,18,5
s10,18,11
s10,19,6
s10,19,11
s10,20,9
s10,20,11
s10,21,8
s10,21,11
s10,22,6
s10,22,8
s10,23,6
s10,23,7
s10,24,9
s11,1,6
s11,1,7
s11,1,9
s11,2,5
s11,2,6
s11,2,8
s11,2,10
s11,3,4
s11,3,7
s11,3,8
s11,4,5
s11,4,6
s11,4,8
s11,5,7
s11,5,11
s11,6,4
s11,6,5
s11,6,7
s11,7,0
s11,7,4
s11,7,6
s11,7,8
s11,8,5
s11,8,6
s11,8,9
s11,9,5
s11,9,9
s11,9,10
s11,11,9
s11,11,11
s11,12,5
s11,12,8
s11,12,9
s11,13,4
s11,13,6
s11,13,9
s11,14,4
s11,14,8
s11,15,6
s11,15,10
s11,16,7
s11,16,10
s11,16,11
s11,17,5
s11,17,9
s11,18,9
s11,18,11
s11,19,2
s11,19,6
s11,19,10
s11,20,7
s11,20,8
s11,22,6
s11,22,7
s11,22,8
s11,22,9
s11,23,7
s11,23,8
s11,24,7
s11,24,8
s12,0,8
s12,1,9
s12,1,10
s12,2,3
s12,2,5
s12,3,4
s12,3,9
s12,3,10
s12,4,5
s12,4,8
s12,6,7
s12,7,9
s12,8,6
s12,8,7
s12,8,8
s12,8,10
s12,8,11
s12,9,4
s12,9,5
s12,9,6
s12,9,11
s12,10,5
s12,10,7
s12,10,8
s12,10,11
s12,11,5
s12,11,6
s12,11,7
s12,11,8
s12,11,9
s12,11,10
s12,11,11
s12,13,7
s12,13,10
s12,14,6
s12,14,7
s12,14,11
s12,15,1
s12,15,6
s12,15,7
s12,15,9
s12,16,7
s12,16,8
s12,17,6
s12,17,7
s12,17,11
s12,19,2
s12,19,10
s12,20,7
s12,20,10
s12,21,4
s12,21,7
s12,21,8
s12,21,9
s12,21,11
s12,23,7
s12,23,9
s12,23,11
s12,24,6
s12,24,9
