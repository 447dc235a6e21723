diff -ru a/model/registers.py b/model/registers.py
--- a/model/registers.py
+++ b/model/registers.py
@@ -4,7 +4,7 @@
 
 REVISION_ADDRESS = 0x2C
 REVISION_MAJOR = 1
-REVISION_MINOR = 1
+REVISION_MINOR = 2
 REVISION_VALUE = (REVISION_MAJOR << 8) | REVISION_MINOR
 
 READ_ONLY = {
