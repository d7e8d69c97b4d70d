Release 1.2: the power-state controller forgets the far end's width request tag
when its own width request is answered (design review R21).

What it changes: in rll_psc, the two branches that end the end's own request
on its answer (an acknowledge or refusal that carries the request's tag, and
the far end's lane enables of 0 that answer a request for standby) now also
clear far_known. Nothing else changes.

Why: a width request of which every copy is lost, and which a crossed request
of the leader then ends, still moves the follower's tag on. The leader has
not seen that tag either, so three such requests in a row bring the follower
back to the tag that the leader kept; a leader in standby then takes the
follower's next request for a repeat and sends nothing, the follower gives up
and both ends initialize again. An end that forgets the far end's tag when its
own request is answered takes the next far-end request as new. The protocol
model check's open run (crossed requests with loss and the repeat check)
passes with this rule and fails without it.

The RTL of release 1.1 stays frozen in rtl/. The build applies this patch to
a copy of rtl/ under build/ and refuses a patch that touches any other file
(scripts/eco_rtl.sh).

--- a/rtl/link/rll_psc.sv
+++ b/rtl/link/rll_psc.sv
@@ -4,8 +4,8 @@
 // request and the minimum width, after a drain if the width must change. Width messages
 // carry a tag, so that a repeated request gets the same answer again and an old answer
 // never ends a new request. A request that ends before its first copy is sent gives its
-// tag back. A request that stays unanswered ends the grant, and the end initialises the
-// link again.
+// tag back. An end whose own request is answered forgets the far end's tag. A request
+// that stays unanswered ends the grant, and the end initialises the link again.
 
 module rll_psc
   import rll_pkg::*;
@@ -362,8 +362,10 @@
 
         else if (state == REQUEST && width_valid && (width_tag == request_tag)
                  && ((width_message == WIDTH_MSG_ACK) || (width_message == WIDTH_MSG_REFUSE))) begin
+          // Our own request is answered: the far end's tag is forgotten (design review R21).
           state_next = RUN;
           message_pending_next = 1'b0;
+          far_known_next = 1'b0;
           if (width_message == WIDTH_MSG_ACK) begin
             target_next = width_value;
           end
@@ -372,8 +374,10 @@
         else if (state == REQUEST && lanes_changed && (rx_width == WIDTH_STANDBY) && (goal == WIDTH_STANDBY)) begin
           // A far end in standby cannot send its acknowledge, so its lane enables of 0
           // answer a request for standby. Every other lane change answers nothing.
+          // The far end's tag is forgotten, as on every answer (design review R21).
           state_next = RUN;
           message_pending_next = 1'b0;
+          far_known_next = 1'b0;
           target_next = WIDTH_STANDBY;
         end
 
