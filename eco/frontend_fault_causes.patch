commit de62ecbec4ba41e36943a30e547313a939aaa6a7
Author: Chameleon-DCMP maintainers <maintainers@users.noreply.chameleon-dcmp.example>
Date:   Sat Dec 26 12:52:25 2026 +0000

    RTL freeze declared again for the repairs at the ports and in the constraints: Tag front end: a tag that declares bytes past the chunk's end, or a copy longer than the preamble's remaining output, gives cause 5 when the page ends inside the chunk, as the interface specification's Error causes place a decode fault at the byte that shows it
    
    The declared end (payload offset plus length) is registered once per chunk
    (18 flops). The queued tag's header and literal are compared with it from
    registers on the command side, off the tag loop, and a copy's length is
    judged at its tag byte ahead of missing offset bytes. Cause 4 now stays for
    bytes inside the declared chunk that did not arrive; before, any such tag
    gave cause 4 whenever the page ended inside the chunk.
    
    Unit testbench: receive clock connected (the bench had stopped at its first
    chunk), the reference judged against the declared end, and 24 blocks with
    such tags, whole and cut at every byte (the previous RTL fails them with
    cause 4).

diff --git a/rtl/dcmp_tag_frontend.sv b/rtl/dcmp_tag_frontend.sv
index 794c64e..75abe9f 100644
--- a/rtl/dcmp_tag_frontend.sv
+++ b/rtl/dcmp_tag_frontend.sv
@@ -84,6 +84,7 @@ module dcmp_tag_frontend
   logic [4:0]                chunk_offset;
   logic [LENGTH_BITS-1:0]    chunk_received;
   logic                      chunk_truncated;
+  logic [POSITION_BITS:0]    declared_end;
 
   logic                      next_valid;
   logic [SEQ_BITS-1:0]       next_seq;
@@ -516,8 +517,12 @@ module dcmp_tag_frontend
   logic                     header_fault;
   logic [4:0]               new_count;
   logic                     literal_fault;
+  logic                     header_past_end;
+  logic                     literal_past_end;
+  logic                     copy_overflow;
   logic [POSITION_BITS:0]   in_room;
   logic [POSITION_BITS:0]   data_room;
+  logic [POSITION_BITS:0]   declared_room;
   logic [POSITION_BITS:0]   out_room;
   logic                     overflow;
   logic                     bad_offset;
@@ -532,9 +537,10 @@ module dcmp_tag_frontend
   assign continuing = (tag_kind != TAG_NONE);
 
   // Input and output room, from registers only
-  assign in_room    = received_end - {1'b0, in_position};
-  assign data_room  = received_end - {1'b0, head.data_position};
-  assign out_room   = {1'b0, out_length} - {1'b0, head.out_before};
+  assign in_room       = received_end - {1'b0, in_position};
+  assign data_room     = received_end - {1'b0, head.data_position};
+  assign declared_room = declared_end - {1'b0, head.data_position};
+  assign out_room      = {1'b0, out_length} - {1'b0, head.out_before};
 
   always_comb begin
     first_count = room;
@@ -589,6 +595,12 @@ module dcmp_tag_frontend
                                  : ({1'b0, new_length} > out_room);
     bad_offset    = !new_literal && (head.bad || (POSITION_BITS'(new_offset) > head.out_before));
 
+    // Against the chunk's declared end, so that a page ending inside the
+    // chunk does not hide a fault that the tag already shows
+    header_past_end  = !at_end && ({1'b0, head.data_position} > declared_end);
+    literal_past_end = new_literal && ($signed(declared_room) < $signed({1'b0, new_length}));
+    copy_overflow    = !at_end && !new_literal && overflow;
+
     // A second copy segment must read only bytes before the command
     defer_limit = 7'(first_count) + 7'(new_length);
     if (defer_limit > 7'(room)) begin
@@ -596,13 +608,16 @@ module dcmp_tag_frontend
     end
     defer = continuing && !new_literal && (new_offset < 16'(defer_limit));
 
-    new_fault = header_fault || overflow || bad_offset || (new_literal && literal_fault);
+    new_fault = header_fault || overflow || bad_offset || (new_literal && (literal_fault || literal_past_end));
 
+    // Faults in byte order: the tag byte, the header, then the literal's bytes
     if (at_end && (head.out_before == out_length) && !chunk_truncated) begin
       new_cause = CAUSE_NONE;
+    end else if (header_past_end || copy_overflow) begin
+      new_cause = CAUSE_DECODE;
     end else if (header_fault) begin
       new_cause = run_cause;
-    end else if (overflow || bad_offset) begin
+    end else if (overflow || bad_offset || literal_past_end) begin
       new_cause = CAUSE_DECODE;
     end else begin
       new_cause = run_cause;
@@ -903,6 +918,7 @@ module dcmp_tag_frontend
       chunk_tid          <= next_tid;
       chunk_uncompressed <= next_uncompressed;
       chunk_offset       <= next_offset;
+      declared_end       <= (POSITION_BITS + 1)'(next_offset) + (POSITION_BITS + 1)'(next_length);
       chunk_crc_enable   <= next_crc_enable;
       chunk_drop_errors  <= next_drop_errors;
       window_row         <= '0;
diff --git a/tests/unit/frontend/dcmp_tag_frontend_tb.sv b/tests/unit/frontend/dcmp_tag_frontend_tb.sv
index 76d7d6f..3eea646 100644
--- a/tests/unit/frontend/dcmp_tag_frontend_tb.sv
+++ b/tests/unit/frontend/dcmp_tag_frontend_tb.sv
@@ -125,8 +125,9 @@ module dcmp_tag_frontend_tb;
   // Reference decoder
   // --------------------------------------------------------------------------
 
-  // Faults are taken in byte order: a tag's own faults at its tag byte,
-  // missing bytes at the first byte not present.
+  // Faults are taken in byte order: a tag's own faults at its tag byte or
+  // a literal's last length byte, missing bytes at the first byte not
+  // present. Bytes declared past the chunk's end are a fault of the tag.
   function automatic void reference(Chunk c);
     int available;
     int run_cause;
@@ -199,6 +200,17 @@ module dcmp_tag_frontend_tb;
         2'd2:    header = 3;
         default: header = 5;
       endcase
+      if (position + header > c.length) begin
+        c.expect_cause = 5;
+        return;
+      end
+      if (b[1:0] != 2'd0) begin
+        length = (b[1:0] == 2'd1) ? ((b >> 2) & 7) + 4 : (b >> 2) + 1;
+        if (length > value - c.expect_data.size()) begin
+          c.expect_cause = 5;
+          return;
+        end
+      end
       if (position + header > available) begin
         c.expect_cause = run_cause;
         return;
@@ -218,6 +230,10 @@ module dcmp_tag_frontend_tb;
           c.expect_cause = 5;
           return;
         end
+        if (position + header + length > c.length) begin
+          c.expect_cause = 5;
+          return;
+        end
         for (int k = 0; k < length; k++) begin
           if (position + header + k >= available) begin
             c.expect_cause = run_cause;
@@ -690,6 +706,78 @@ module dcmp_tag_frontend_tb;
     end
   endtask
 
+  // Tags that declare bytes past the chunk's end, or a copy past the
+  // preamble, after a fixed or a random start, whole and cut at every byte
+  task automatic build_truncated_faults();
+    byte unsigned block[$];
+    byte unsigned body[$];
+    byte unsigned out[$];
+    byte unsigned bytes[$];
+    int length;
+    int kept;
+    int form;
+    int preamble;
+    for (int e = 0; e < 24; e++) begin
+      body.delete();
+      out.delete();
+      if (e < 8) begin
+        random_bytes(bytes, 8);
+        put_literal(body, out, bytes, 0);
+      end else begin
+        random_block(block, out, $urandom_range(1, 200));
+        while (block[0][7]) void'(block.pop_front());
+        void'(block.pop_front());
+        body = block;
+      end
+      preamble = out.size() + 100;
+      form     = e % 8;
+      case (form)
+        0, 1, 2, 3: begin
+          length = $urandom_range(13, 60);
+          kept   = $urandom_range(0, length - 1);
+          random_bytes(bytes, kept);
+          if (form == 0) begin
+            body.push_back(8'((length - 1) << 2));
+          end else begin
+            body.push_back(8'((59 + form) << 2));
+            body.push_back(8'(length - 1));
+            for (int k = 1; k < form; k++) body.push_back(8'h00);
+          end
+          foreach (bytes[k]) body.push_back(bytes[k]);
+        end
+        4: begin
+          preamble = out.size() + 2;
+          body.push_back(8'h0e);
+          body.push_back(8'h01);
+          body.push_back(8'h00);
+        end
+        5: begin
+          body.push_back(8'hf4);
+          body.push_back(8'h20);
+        end
+        6: begin
+          body.push_back(8'h0e);
+          body.push_back(8'h01);
+        end
+        default: begin
+          body.push_back(8'h03 | 8'(($urandom_range(1, 8) - 1) << 2));
+          body.push_back(8'h01);
+          body.push_back(8'h00);
+          body.push_back(8'h00);
+        end
+      endcase
+      block.delete();
+      put_varint(block, preamble);
+      foreach (body[k]) block.push_back(body[k]);
+      add_chunk(make_chunk($sformatf("tag fault %0d", e), block, 1'b0));
+      length = block.size() + 4;
+      for (int cut = 0; cut < length; cut++) begin
+        add_truncated($sformatf("tag fault %0d cut %0d of %0d", e, cut, length), block, 1'b0, cut,
+                      1'($urandom));
+      end
+    end
+  endtask
+
   task automatic build_uncompressed();
     byte unsigned data[$];
     Chunk c;
@@ -737,6 +825,7 @@ module dcmp_tag_frontend_tb;
     .CREDITS (CREDITS)
   ) dut (
     .clk                    (clk),
+    .receive_clk            (clk),
     .rst                    (rst),
     .active                 (active),
     .desc_valid             (desc_valid),
@@ -937,6 +1026,7 @@ module dcmp_tag_frontend_tb;
     build_text(16384, 1'b1);
     build_text(65536, 1'b1);
     build_random(4, 65536);
+    build_truncated_faults();
     $display("chunks %0d", chunks.size());
 
     rst                    = 1'b1;
