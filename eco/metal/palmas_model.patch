--- a/model/palmas_model.py
+++ b/model/palmas_model.py
@@ -117,9 +117,10 @@
             | local_port << 36 | remote_port << 20 | flow_tag)
 
 
-def context_word(rcv_next, credit, queue, no_seq=False, fin_seen=False, reserved=0):
-    return ((rcv_next & MASK32) << 32 | credit << 12 | queue << 4 | reserved << 2
-            | int(no_seq) << 1 | int(fin_seen))
+def context_word(rcv_next, credit, queue, no_seq=False, fin_seen=False, reserved=0,
+                 no_credit=False):
+    return ((rcv_next & MASK32) << 32 | credit << 12 | queue << 4 | reserved << 3
+            | int(no_credit) << 2 | int(no_seq) << 1 | int(fin_seen))
 
 
 @dataclass
@@ -499,14 +500,16 @@
         rcv_next = context >> 32
         credit = context >> 12 & 0xFFFFF
         no_seq = context >> 1 & 1
+        no_credit = context >> 2 & 1
         if tcp and not no_seq and sequence != rcv_next:
             return ST_SEQUENCE
-        if length > credit:
+        if length > credit and not no_credit:
             return ST_CREDIT
         syn = flags >> 1 & 1 if tcp else 0
         fin = flags & 1 if tcp else 0
         rcv_next = (rcv_next + (length + syn + fin if tcp else 1)) & MASK32
-        credit -= length
+        if not no_credit:
+            credit -= length
         context = (rcv_next << 32 | credit << 12 | (context & 0xFFE) | (context & 1 | fin))
         entry.context = context
         return ST_ACCEPTED
