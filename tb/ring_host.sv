// Register ring host

module ring_host
  import bench_util::*;
(
  input  logic clk,
  input  logic checks_enabled,
  input  logic enable,

  output logic ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic ring_out_valid,
  input  logic [15:0] ring_out_data
);

  localparam int OP_WRITE = 0;
  localparam int OP_READ = 1;
  localparam int OP_FETCH = 2;
  localparam int OP_RESERVED = 3;

  localparam int HEADER_BUSY = 7;
  localparam int HEADER_ERROR = 6;
  localparam int HEADER_VALID = 5;

  // Settings a run may change
  int retry_limit = 2000;
  int return_timeout = 64;

  // Words seen on the ring, one entry a packet
  logic [47:0] returned[$];
  logic [15:0] assembly[3];
  int assembly_count = 0;
  int input_index = 0;
  logic previous_valid = 1'b0;
  logic [15:0] previous_data = '0;
  int previous_index = 0;
  logic [15:0] previous_header = '0;

  logic [15:0] last_unknown = '0;
  int requests_taken = 0;
  int busy_answers = 0;
  int error_answers = 0;
  int packets_lost = 0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  // Forget partial packets, for example across a ring reset
  task automatic flush();
    returned.delete();
    assembly_count = 0;
    input_index = 0;
  endtask

  // Check that every word comes back one cycle later with only the node's own changes.
  // Sample at the falling edge, where both sides hold what the next rising edge takes.
  always @(negedge clk) begin
    if (checks_enabled) begin
      if (ring_out_valid !== previous_valid) begin
        fail($sformatf("ring: ring_out_valid is %b one cycle after ring_in_valid %b", ring_out_valid, previous_valid));
      end
      else if (previous_valid) begin
        logic [15:0] expected;
        expected = previous_data;
        if (previous_index == 0) begin
          expected[15:10] = previous_data[15:10] - 6'd1;
          if (previous_data[15:10] == 0 && previous_data[9:8] != OP_RESERVED) begin
            expected[7:5] = ring_out_data[7:5];
            if (previous_data[9:8] != OP_FETCH && ring_out_data[HEADER_VALID]) begin
              fail($sformatf("ring: valid set on a header %h that is not a fetch", previous_data));
            end
          end
        end
        if (previous_index == 2 && previous_header[15:10] == 0 && previous_header[9:8] == OP_FETCH
            && assembly_count == 2 && assembly[0][HEADER_VALID]) begin
          expected = ring_out_data;
        end
        if (ring_out_data !== expected) begin
          fail($sformatf("ring: word %0d came back as %h, sent %h", previous_index, ring_out_data, previous_data));
        end
      end
    end
    if (checks_enabled && ring_out_valid === 1'b1 && assembly_count < 2 && $isunknown(ring_out_data)) begin
      fail($sformatf("ring: word %0d of a packet is X or Z (%h)", assembly_count, ring_out_data));
    end
    if (ring_out_valid === 1'b1) begin
      assembly[assembly_count] = ring_out_data;
      assembly_count++;
      if (assembly_count == 3) begin
        returned.push_back({assembly[0], assembly[1], assembly[2]});
        assembly_count = 0;
      end
    end
    if (previous_valid && previous_index == 0) begin
      previous_header = previous_data;
    end
    previous_valid = ring_in_valid;
    previous_data = ring_in_data;
    previous_index = input_index;
    if (ring_in_valid) begin
      input_index = (input_index + 1) % 3;
    end
  end

  // Send one packet and wait for it to come round
  task automatic transact(input logic [15:0] header, input logic [15:0] address, input logic [15:0] data,
                          output logic [15:0] header_back, output logic [15:0] data_back, output bit lost);
    int waited;
    wait (enable === 1'b1);
    @(posedge clk);
    #(DRIVE_DELAY);
    ring_in_valid = 1'b1;
    ring_in_data = header;
    @(posedge clk);
    #(DRIVE_DELAY);
    ring_in_data = address;
    @(posedge clk);
    #(DRIVE_DELAY);
    ring_in_data = data;
    @(posedge clk);
    #(DRIVE_DELAY);
    ring_in_valid = 1'b0;
    ring_in_data = 16'(random_word());
    waited = 0;
    while (returned.size() == 0 && waited < return_timeout) begin
      @(posedge clk);
      waited++;
    end
    lost = returned.size() == 0;
    header_back = '0;
    data_back = '0;
    if (lost) begin
      packets_lost++;
      assembly_count = 0;
    end
    else begin
      logic [47:0] packet;
      packet = returned.pop_front();
      header_back = packet[47:32];
      data_back = packet[15:0];
      if (packet[31:16] != address) begin
        fail($sformatf("ring: address word came back as %h, sent %h", packet[31:16], address));
      end
    end
  endtask

  // Register address in bits 7:0, with the ignored bits 15:8 random
  function automatic logic [15:0] address_word(input int address);
    return {8'(random_below(256)), 8'(address)};
  endfunction

  function automatic logic [15:0] header_word(input int op);
    return {6'd0, 2'(op), 3'd0, 5'(random_below(32))};
  endfunction

  // Write a register and retry while the node is busy. The error bit means the core was in reset.
  task automatic do_write(input int address, input int data, output bit error);
    logic [15:0] header_back;
    logic [15:0] data_back;
    bit lost;
    error = 0;
    for (int attempt = 0; attempt < retry_limit; attempt++) begin
      transact(header_word(OP_WRITE), address_word(address), 16'(data), header_back, data_back, lost);
      if (lost) begin
        continue;
      end
      if (header_back[HEADER_ERROR]) begin
        error_answers++;
        error = 1;
        return;
      end
      if (!header_back[HEADER_BUSY]) begin
        requests_taken++;
        return;
      end
      busy_answers++;
    end
    fail($sformatf("ring: write of %h to register %h still busy after %0d tries", data, address, retry_limit));
  endtask

  // Read a register: a read request, then fetches until the result is valid
  task automatic do_read(input int address, output int data, output bit error);
    logic [15:0] header_back;
    logic [15:0] data_back;
    bit lost;
    bit taken;
    error = 0;
    data = 0;
    taken = 0;
    for (int attempt = 0; attempt < retry_limit && !taken; attempt++) begin
      transact(header_word(OP_READ), address_word(address), 16'(random_word()), header_back, data_back, lost);
      if (lost) begin
        continue;
      end
      if (header_back[HEADER_ERROR]) begin
        error_answers++;
        error = 1;
        return;
      end
      if (!header_back[HEADER_BUSY]) begin
        taken = 1;
        requests_taken++;
      end
      else begin
        busy_answers++;
      end
    end
    if (!taken) begin
      fail($sformatf("ring: read request of register %h still busy after %0d tries", address, retry_limit));
      return;
    end
    for (int attempt = 0; attempt < retry_limit; attempt++) begin
      transact(header_word(OP_FETCH), 16'(address), 16'(random_word()), header_back, data_back, lost);
      if (lost) begin
        fail($sformatf("ring: fetch of register %h was lost", address));
        return;
      end
      if (header_back[HEADER_ERROR]) begin
        error_answers++;
        error = 1;
        return;
      end
      if (header_back[HEADER_VALID]) begin
        if (header_back[HEADER_BUSY]) begin
          fail($sformatf("ring: fetch came back with both busy and valid (%h)", header_back));
        end
        data = data_back;
        for (int i = 0; i < 16; i++) begin
          last_unknown[i] = $isunknown(data_back[i]);
        end
        return;
      end
      if (!header_back[HEADER_BUSY]) begin
        fail($sformatf("ring: fetch of register %h came back neither busy nor valid (%h)", address, header_back));
        return;
      end
    end
    fail($sformatf("ring: fetch of register %h still busy after %0d tries", address, retry_limit));
  endtask

  // Drive a packet without waiting for the ring, for example while its reset is held
  task automatic send_raw(input logic [15:0] header, input logic [15:0] address, input logic [15:0] data);
    @(posedge clk);
    #(DRIVE_DELAY);
    ring_in_valid = 1'b1;
    ring_in_data = header;
    @(posedge clk);
    #(DRIVE_DELAY);
    ring_in_data = address;
    @(posedge clk);
    #(DRIVE_DELAY);
    ring_in_data = data;
    @(posedge clk);
    #(DRIVE_DELAY);
    ring_in_valid = 1'b0;
  endtask

  // One read request without its fetch, returning the header that came back
  task automatic request_once(input int address, output int header);
    logic [15:0] header_back;
    logic [15:0] data_back;
    bit lost;
    transact(header_word(OP_READ), address_word(address), 16'(random_word()), header_back, data_back, lost);
    header = lost ? 16'hFFFF : header_back;
    if (!lost && !header_back[HEADER_BUSY] && !header_back[HEADER_ERROR]) begin
      requests_taken++;
    end
  endtask

  // One fetch, returning the header that came back
  task automatic fetch_once(output int header);
    logic [15:0] header_back;
    logic [15:0] data_back;
    bit lost;
    transact(header_word(OP_FETCH), 16'd0, 16'(random_word()), header_back, data_back, lost);
    header = lost ? 16'hFFFF : header_back;
  endtask

  // Pass a packet for another node, or with the reserved op, and check it is left alone
  task automatic do_pass(input int hops, input int op);
    logic [15:0] header;
    logic [15:0] header_back;
    logic [15:0] data;
    logic [15:0] data_back;
    bit lost;
    header = {6'(hops), 2'(op), 3'd0, 5'(random_below(32))};
    data = 16'(random_word());
    transact(header, 16'(random_word()), data, header_back, data_back, lost);
    if (lost || header_back[7:5] != 0 || data_back != data) begin
      fail($sformatf("ring: packet with hops %0d op %0d was changed (%h, %h)", hops, op, header_back, data_back));
    end
  endtask

  // Requests from the testbench are served by one process, so that the packet code is built once
  localparam int REQUEST_WRITE = 0;
  localparam int REQUEST_READ = 1;
  localparam int REQUEST_PASS = 2;

  bit request_claimed = 0;
  bit request_pending = 0;
  int request_kind;
  int request_address;
  int request_data;
  int response_data;
  bit response_error;

  task automatic access(input int kind, input int address, input int data, output int result, output bit error);
    while (request_claimed) begin
      @(posedge clk);
    end
    request_claimed = 1;
    request_kind = kind;
    request_address = address;
    request_data = data;
    request_pending = 1;
    wait (!request_pending);
    result = response_data;
    error = response_error;
    request_claimed = 0;
  endtask

  task automatic write_register(input int address, input int data, output bit error);
    int result;
    access(REQUEST_WRITE, address, data, result, error);
  endtask

  task automatic read_register(input int address, output int data, output bit error);
    access(REQUEST_READ, address, 0, data, error);
  endtask

  task automatic pass_through(input int hops, input int op);
    int result;
    bit error;
    access(REQUEST_PASS, hops, op, result, error);
  endtask

  initial begin
    forever begin
      wait (request_pending);
      response_data = 0;
      response_error = 0;
      case (request_kind)
        REQUEST_WRITE: do_write(request_address, request_data, response_error);
        REQUEST_READ: do_read(request_address, response_data, response_error);
        default: do_pass(request_address, request_data);
      endcase
      request_pending = 0;
    end
  end

endmodule
