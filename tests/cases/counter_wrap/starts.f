+start_0_0=1ffffff0
+start_0_1=3ffffff0
+start_0_2=7ffffff0
+start_0_3=fffffff0
+start_0_4=1ffffff0
+start_0_5=3ffffff0
+start_0_6=7ffffff0
+start_0_7=fffffff0
+start_1_0=3ffffff0
+start_1_1=7ffffff0
+start_1_2=fffffff0
+start_1_3=1ffffff0
+start_1_4=3ffffff0
+start_1_5=7ffffff0
+start_1_6=fffffff0
+start_1_7=1ffffff0
+start_2_0=7ffffff0
+start_2_1=fffffff0
+start_2_2=1ffffff0
+start_2_3=3ffffff0
+start_2_4=7ffffff0
+start_2_5=fffffff0
+start_2_6=1ffffff0
+start_2_7=3ffffff0
+start_3_0=fffffff0
+start_3_1=1ffffff0
+start_3_2=3ffffff0
+start_3_3=7ffffff0
+start_3_4=fffffff0
+start_3_5=1ffffff0
+start_3_6=3ffffff0
+start_3_7=7ffffff0
