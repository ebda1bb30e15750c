// RGMII PHY and host model
`timescale 1ns/1ps

package rgmii_host_pkg;

  // frame variants for the drop cases of the host port
  typedef enum int {
    FRAME_GOOD,
    FRAME_BAD_FCS,
    FRAME_BAD_IP_CHECKSUM,
    FRAME_WRONG_MAC,
    FRAME_WRONG_IP,
    FRAME_WRONG_PORT,
    FRAME_RUNT,
    FRAME_OVERSIZE,
    FRAME_VLAN,
    FRAME_FRAGMENT,
    FRAME_IP_OPTIONS,
    FRAME_BAD_UDP_CHECKSUM,
    FRAME_UDP_CHECKSUM,
    FRAME_RX_ERROR,
    FRAME_BROADCAST,
    FRAME_NO_SFD
  } frame_variant_t;

  localparam logic [15:0] REGISTER_PORT = 16'd17490;
  localparam logic [15:0] STREAM_PORT = 16'd17491;
  localparam logic [15:0] REGISTER_MAGIC = 16'h4452;
  localparam logic [15:0] STREAM_MAGIC = 16'h4453;

  // opcodes, statuses and result flags
  localparam logic [7:0] OPCODE_EXECUTE = 8'd1, OPCODE_RELEASE = 8'd2;
  localparam logic [15:0] STATUS_DONE = 16'd0, STATUS_MALFORMED = 16'd1, STATUS_REFUSED = 16'd2;
  localparam logic [15:0] RESULT_WRITE = 16'h1, RESULT_ERROR = 16'h2, RESULT_SKIPPED = 16'h4;

  // stream word types
  localparam logic [3:0] WORD_FACE = 4'd1, WORD_SOURCE = 4'd2, WORD_TRACE = 4'd3;
  localparam logic [3:0] WORD_START = 4'd8, WORD_END = 4'd9;
  localparam logic [3:0] WORD_TRACE_START = 4'd10, WORD_TRACE_END = 4'd11, WORD_ABORT = 4'd15;
  localparam int STREAM_FRAME = 0, STREAM_TRACE = 1;

  // registers that the host tests use
  localparam logic [15:0] ID = 16'h0000, CONTROL = 16'h0008, SOFT_RESET = 16'h000C;
  localparam logic [15:0] STATUS = 16'h0010, SCRATCH = 16'h0050;
  localparam logic [15:0] READOUT_CONTROL = 16'h0200, READOUT_STATUS = 16'h0204;
  localparam logic [15:0] READOUT_WORDS = 16'h0208, READOUT_ABORTS = 16'h020C;
  localparam logic [15:0] READOUT_TAG = 16'h0210;
  localparam logic [15:0] NET_MAC_HIGH = 16'h0280, NET_MAC_LOW = 16'h0284, NET_IP = 16'h0288;
  localparam logic [15:0] NET_RX_FRAMES = 16'h028C, NET_RX_DROPS = 16'h0290;
  localparam logic [15:0] NET_TX_FRAMES = 16'h0294, NET_CLIENTS = 16'h0298;
  localparam logic [15:0] MDIO_COMMAND = 16'h02A0, MDIO_STATUS = 16'h02A4, PHY_CONTROL = 16'h02A8;
  localparam logic [15:0] RX_DELAY = 16'h02AC, RX_TRIAL = 16'h02B0, ISO_TIMEOUTS = 16'h02B4;
  localparam logic [15:0] TRACE_CONTROL = 16'h0300, TRACE_STATUS = 16'h0304;

  typedef struct packed {
    logic [7:0]       client;
    logic [15:0]      magic;
    logic [7:0]       version;
    logic [7:0]       opcode;
    logic [31:0]      sequence_number;
    logic [15:0]      count;
    logic [15:0]      status;
    logic [15:0]      length;
    logic [63:0]      arrival_ps;
    logic [32*64-1:0] results;
  } response_t;

  // operations and results are {flags, address, data}
  function automatic logic [63:0] op_read(input logic [15:0] address);
    return {16'h0, address, 32'h0};
  endfunction

  function automatic logic [63:0] op_write(input logic [15:0] address, input logic [31:0] data);
    return {16'h1, address, data};
  endfunction

  function automatic logic [63:0] result(input response_t response, input int i);
    return response.results[64*i +: 64];
  endfunction

  function automatic logic [3:0] word_type(input logic [63:0] word);
    return word[63:60];
  endfunction

  function automatic logic [3:0] word_lane(input logic [63:0] word);
    return word[59:56];
  endfunction

  function automatic int word_index(input logic [63:0] word);
    return int'(word[55:36]);
  endfunction

  function automatic logic [35:0] word_data(input logic [63:0] word);
    return word[35:0];
  endfunction

  function automatic logic [63:0] make_word(input logic [3:0] kind, input logic [3:0] lane,
                                            input int index, input logic [35:0] data);
    return {kind, lane, 20'(index), data};
  endfunction

  // Ethernet CRC-32, reflected, one byte; the FCS is the inverted register
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    crc = crc ^ {24'h0, data};
    for (int i = 0; i < 8; i++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    return crc;
  endfunction

endpackage

module rgmii_host_model #(
  parameter int CLIENTS = 6
) (
  output logic       rgmii_rxc,
  output logic       rgmii_rx_ctl,
  output logic [3:0] rgmii_rxd,
  input  logic       rgmii_txc,
  input  logic       rgmii_tx_ctl,
  input  logic [3:0] rgmii_txd,
  input  logic       phy_mdc,
  inout  wire        phy_mdio,
  input  logic       phy_rst_n
);
  import rgmii_host_pkg::*;

  // The device sends TXC edge-aligned and the PHY delays it, so sample this
  // long after each TXC edge.
  localparam realtime TX_SAMPLE_DELAY = 2.0;
  localparam int MAX_PAYLOAD = 1600;

  // link and addresses
  real         ppm = 0.0;
  bit          running = 1;
  logic [47:0] device_mac = 48'h0244_4156_4954;
  logic [31:0] device_ip = 32'hC0A8_0A32;
  logic [47:0] client_mac [CLIENTS];
  logic [31:0] client_ip [CLIENTS];
  logic [15:0] client_port [CLIENTS];
  logic [31:0] next_sequence [CLIENTS];
  logic [15:0] ip_identification = 16'h1000;

  // request behaviour
  realtime     response_timeout = 50000.0;
  int          retries = 3;
  int unsigned drop_responses [CLIENTS];
  int unsigned attempts [CLIENTS];
  bit          verbose = 0;

  // Clients 0 to 3 share one host MAC with two addresses; 4 and up sit on a
  // second host.
  initial begin
    for (int c = 0; c < CLIENTS; c++) begin
      client_mac[c] = c < 4 ? 48'h02A0_0000_0001 : 48'h02A0_0000_0002;
      client_ip[c] = 32'hC0A8_0A64 + 32'(c / 2);
      client_port[c] = 16'd40000 + 16'(c % 2);
      next_sequence[c] = 32'd1;
      drop_responses[c] = 0;
      attempts[c] = 0;
    end
  end

  // ---------------------------------------------------------------------
  // Receive pins of the device

  byte unsigned tx_bytes [$];
  int           tx_lengths [$];
  int           tx_error_at [$];
  bit           tx_bad_fcs [$];
  bit           tx_no_sfd [$];

  byte unsigned pin_frame [$];
  int           pin_position = 0, pin_gap = 0, pin_error_at = -1;
  int unsigned  frames_sent = 0, frames_cut = 0;
  int unsigned  frames_started = 0;
  realtime      last_frame_start = 0.0, last_frame_end = 0.0;

  // pick up the next queued frame with preamble, SFD and FCS
  function automatic void load_frame();
    logic [31:0] crc;
    int          length;
    bit          bad;
    length = tx_lengths.pop_front();
    pin_error_at = tx_error_at.pop_front();
    bad = tx_bad_fcs.pop_front();
    pin_frame.delete();
    repeat (7) pin_frame.push_back(8'h55);
    pin_frame.push_back(tx_no_sfd.pop_front() ? 8'h55 : 8'hD5);
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < length; i++) begin
      pin_frame.push_back(tx_bytes[0]);
      crc = crc32_byte(crc, tx_bytes.pop_front());
    end
    crc = ~crc;
    if (bad) crc = crc ^ 32'h0000_0100;
    for (int i = 0; i < 4; i++) pin_frame.push_back(crc[8*i +: 8]);
    pin_position = 0;
  endfunction

  function automatic void next_pin_byte(output bit dv, output bit er, output logic [7:0] value);
    dv = 0;
    er = 0;
    value = 8'hDD;
    if (pin_position >= pin_frame.size() && pin_gap == 0 && tx_lengths.size() != 0) begin
      load_frame();
      last_frame_start = $realtime;
      frames_started++;
    end
    if (pin_position < pin_frame.size()) begin
      dv = 1;
      er = pin_error_at >= 0 && pin_position == pin_error_at + 8;
      value = pin_frame[pin_position];
      pin_position++;
      if (pin_position == pin_frame.size()) begin
        pin_frame.delete();
        pin_position = 0;
        pin_gap = 12;
        frames_sent++;
        last_frame_end = $realtime;
      end
    end else if (pin_gap > 0) begin
      pin_gap--;
    end
  endfunction

  // Drive the centre of each half period, as an RGMII-ID PHY does. Idle
  // cycles carry the in-band status of a full-duplex gigabit link. The edge
  // times accumulate in real time, because a drift of a few ppm is far below
  // the 1 ps step of each delay.
  realtime pin_time = 0.0;
  logic    pin_rxc = 0;

  // The RTL delays the receive data by its tap and has no clock insertion
  // delay, so RXC leaves the model late by the routed 0.56 ns and an assumed
  // insertion delay of 1.5 ns, less the 0.15 ns of the data's own route.
  realtime rxc_delay = 1.91;

  // Window emulation. Around a frame the pins carry random values except
  // from valid_before ahead of each RXC edge at the pins to valid_after
  // behind it, so the zero-setup sampler of the RTL sees what an IDDRX1F
  // with 0.305 ns setup and 0.197 ns hold sees from data valid 1.0 ns either
  // side of the edge at the balls. Between frames the lines hold the idle
  // pattern steady, as a PHY drives them.
  bit      window_enable = 0;
  realtime valid_before = 0.695, valid_after = 0.803;

  // Each edge waits in its own process, because Verilator runs an
  // intra-assignment delay inside the always process and would lose an edge
  // that comes within the delay.
  always @(pin_rxc) begin
    automatic logic level = pin_rxc;
    automatic realtime delay = rxc_delay;
    fork
      begin
        #(delay) rgmii_rxc <= level;
      end
    join_none
  end

  task automatic wait_until(input realtime moment);
    if (moment > $realtime) #(moment - $realtime);
  endtask

  task automatic quarter_step();
    pin_time += 2.0 * (1.0 - ppm * 1e-6);
    wait_until(pin_time);
  endtask

  task automatic scramble();
    rgmii_rx_ctl = 1'($urandom);
    rgmii_rxd = 4'($urandom);
  endtask

  // first half of a half period, up to its RXC edge in the centre
  task automatic drive_edge(input logic control, input logic [3:0] data, input logic level);
    if (window_enable) wait_until(pin_time + 2.0 * (1.0 - ppm * 1e-6) - valid_before);
    rgmii_rx_ctl = control;
    rgmii_rxd = data;
    quarter_step();
    pin_rxc = level;
  endtask

  // second half, with random pins after the window unless the lines stay idle
  task automatic finish_half(input bit steady);
    if (window_enable && !steady) begin
      wait_until(pin_time + valid_after);
      scramble();
    end
    quarter_step();
  endtask

  // With the window on, fetch the next byte at the falling edge, because the
  // lines stay steady only between two idle bytes.
  initial begin
    bit         dv, er, next_dv, next_er, fetched;
    logic [7:0] value, next_value;
    rgmii_rxc = 0;
    rgmii_rx_ctl = 0;
    rgmii_rxd = 4'h0;
    fetched = 0;
    forever begin
      if (!running) begin
        pin_rxc = 0;
        rgmii_rx_ctl = 0;
        rgmii_rxd = 4'h0;
        if (pin_position != 0) frames_cut++;
        pin_frame.delete();
        pin_position = 0;
        fetched = 0;
        #4.0;
        pin_time = $realtime;
      end else begin
        if (fetched) begin
          dv = next_dv;
          er = next_er;
          value = next_value;
        end else begin
          next_pin_byte(dv, er, value);
        end
        fetched = 0;
        drive_edge(dv, value[3:0], 1'b1);
        finish_half(!dv && !er);
        drive_edge(dv ^ er, value[7:4], 1'b0);
        if (window_enable) begin
          next_pin_byte(next_dv, next_er, next_value);
          fetched = 1;
        end
        finish_half(!dv && !er && !(fetched && (next_dv || next_er)));
      end
    end
  end

  // wait until every queued frame has left the pins
  task automatic wait_idle();
    while (tx_lengths.size() != 0 || pin_frame.size() != 0 || pin_gap != 0) #8.0;
  endtask

  // ---------------------------------------------------------------------
  // Frame building

  byte unsigned payload [$];
  byte unsigned frame [$];

  function automatic void put8(ref byte unsigned buffer [$], input logic [7:0] value);
    buffer.push_back(value);
  endfunction

  function automatic void put16(ref byte unsigned buffer [$], input logic [15:0] value);
    buffer.push_back(value[15:8]);
    buffer.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref byte unsigned buffer [$], input logic [31:0] value);
    put16(buffer, value[31:16]);
    put16(buffer, value[15:0]);
  endfunction

  function automatic void put48(ref byte unsigned buffer [$], input logic [47:0] value);
    put16(buffer, value[47:32]);
    put32(buffer, value[31:0]);
  endfunction

  function automatic logic [15:0] ones_complement(input logic [31:0] sum);
    while (sum[31:16] != 0) sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
    return ~sum[15:0];
  endfunction

  // register request payload, with every field free for the malformed cases
  function automatic void build_payload(input logic [15:0] magic, input logic [7:0] version,
                                        input logic [7:0] opcode, input logic [31:0] sequence_number,
                                        input logic [15:0] count, input int operations,
                                        input logic [63:0] ops [32], input int extra_bytes = 0);
    payload.delete();
    put16(payload, magic);
    put8(payload, version);
    put8(payload, opcode);
    put32(payload, sequence_number);
    put16(payload, count);
    put16(payload, 16'h0);
    for (int i = 0; i < operations; i++) begin
      put16(payload, ops[i % 32][63:48]);
      put16(payload, ops[i % 32][47:32]);
      put32(payload, ops[i % 32][31:0]);
    end
    for (int i = 0; i < extra_bytes; i++) put8(payload, 8'(i));
  endfunction

  // Ethernet, IPv4 and UDP around the payload, with one fault per variant
  function automatic void build_udp_frame(input logic [47:0] destination_mac,
                                          input logic [47:0] source_mac,
                                          input logic [31:0] source_ip,
                                          input logic [31:0] destination_ip,
                                          input logic [15:0] source_port,
                                          input logic [15:0] destination_port,
                                          input frame_variant_t variant);
    int          header_start, udp_start, ip_words;
    logic [31:0] sum;
    logic [15:0] checksum, udp_length;
    frame.delete();

    // Ethernet header
    case (variant)
      FRAME_WRONG_MAC: put48(frame, destination_mac ^ 48'h1);
      FRAME_BROADCAST: put48(frame, 48'hFFFF_FFFF_FFFF);
      default:         put48(frame, destination_mac);
    endcase
    put48(frame, source_mac);
    if (variant == FRAME_VLAN) begin
      put16(frame, 16'h8100);
      put16(frame, 16'h0001);
    end
    put16(frame, 16'h0800);

    // IPv4 header
    header_start = frame.size();
    ip_words = variant == FRAME_IP_OPTIONS ? 6 : 5;
    udp_length = 16'(8 + payload.size());
    put8(frame, 8'(8'h40 + ip_words));
    put8(frame, 8'h00);
    put16(frame, 16'(4 * ip_words) + udp_length);
    put16(frame, ip_identification);
    ip_identification++;
    put16(frame, variant == FRAME_FRAGMENT ? 16'h2000 : 16'h4000);
    put8(frame, 8'd64);
    put8(frame, 8'd17);
    put16(frame, 16'h0);
    put32(frame, source_ip);
    put32(frame, variant == FRAME_WRONG_IP ? destination_ip + 32'd1 : destination_ip);
    if (variant == FRAME_IP_OPTIONS) put32(frame, 32'h0101_0100);
    sum = 0;
    for (int i = 0; i < 2 * ip_words; i++)
      sum += {16'h0, frame[header_start + 2*i], frame[header_start + 2*i + 1]};
    checksum = ones_complement(sum);
    if (variant == FRAME_BAD_IP_CHECKSUM) checksum = checksum + 16'd1;
    frame[header_start + 10] = checksum[15:8];
    frame[header_start + 11] = checksum[7:0];

    // UDP header and payload
    udp_start = frame.size();
    put16(frame, source_port);
    put16(frame, variant == FRAME_WRONG_PORT ? destination_port + 16'd7 : destination_port);
    put16(frame, udp_length);
    put16(frame, 16'h0);
    foreach (payload[i]) frame.push_back(payload[i]);
    if (variant == FRAME_UDP_CHECKSUM || variant == FRAME_BAD_UDP_CHECKSUM) begin
      sum = {16'h0, source_ip[31:16]} + {16'h0, source_ip[15:0]};
      sum += {16'h0, destination_ip[31:16]} + {16'h0, destination_ip[15:0]};
      sum += 32'd17 + {16'h0, udp_length};
      for (int i = 0; i < udp_length; i += 2)
        sum += {16'h0, frame[udp_start + i], i + 1 < udp_length ? frame[udp_start + i + 1] : 8'h0};
      checksum = ones_complement(sum);
      if (checksum == 0) checksum = 16'hFFFF;
      if (variant == FRAME_BAD_UDP_CHECKSUM) checksum = checksum ^ 16'h0100;
      frame[udp_start + 6] = checksum[15:8];
      frame[udp_start + 7] = checksum[7:0];
    end

    // padding, or the size faults
    case (variant)
      FRAME_RUNT:     while (frame.size() > 56) void'(frame.pop_back());
      FRAME_OVERSIZE: while (frame.size() < 1516) frame.push_back(8'h0);
      default:        while (frame.size() < 60) frame.push_back(8'h0);
    endcase
  endfunction

  function automatic void build_arp_frame(input logic [15:0] operation,
                                          input logic [47:0] destination_mac,
                                          input logic [47:0] sender_mac, input logic [31:0] sender_ip,
                                          input logic [47:0] target_mac, input logic [31:0] target_ip);
    frame.delete();
    put48(frame, destination_mac);
    put48(frame, sender_mac);
    put16(frame, 16'h0806);
    put16(frame, 16'h0001);
    put16(frame, 16'h0800);
    put8(frame, 8'd6);
    put8(frame, 8'd4);
    put16(frame, operation);
    put48(frame, sender_mac);
    put32(frame, sender_ip);
    put48(frame, target_mac);
    put32(frame, target_ip);
    while (frame.size() < 60) frame.push_back(8'h0);
  endfunction

  // queue the built frame; error_at marks a byte sent with RX_ER
  function automatic void queue_frame(input bit bad_fcs = 0, input int error_at = -1,
                                      input bit no_sfd = 0);
    foreach (frame[i]) tx_bytes.push_back(frame[i]);
    tx_lengths.push_back(frame.size());
    tx_error_at.push_back(error_at);
    tx_bad_fcs.push_back(bad_fcs);
    tx_no_sfd.push_back(no_sfd);
  endfunction

  function automatic void send_frame_variant(input frame_variant_t variant);
    queue_frame(variant == FRAME_BAD_FCS, variant == FRAME_RX_ERROR ? frame.size() / 2 : -1,
                variant == FRAME_NO_SFD);
  endfunction

  // ---------------------------------------------------------------------
  // Clients

  byte unsigned last_payload [CLIENTS][$];
  frame_variant_t last_variant [CLIENTS];

  // send the built payload from a client to the register port
  function automatic void send_payload(input int client, input frame_variant_t variant = FRAME_GOOD);
    last_payload[client] = payload;
    last_variant[client] = variant;
    build_udp_frame(device_mac, client_mac[client], client_ip[client], device_ip,
                    client_port[client], REGISTER_PORT, variant);
    send_frame_variant(variant);
    attempts[client]++;
  endfunction

  // send an exact copy of the client's last request
  function automatic void resend(input int client);
    payload = last_payload[client];
    build_udp_frame(device_mac, client_mac[client], client_ip[client], device_ip,
                    client_port[client], REGISTER_PORT, last_variant[client]);
    send_frame_variant(last_variant[client]);
    attempts[client]++;
  endfunction

  response_t   responses [$];
  int unsigned responses_received [CLIENTS];
  int unsigned responses_dropped [CLIENTS];

  function automatic int find_response(input int client, input logic [31:0] sequence_number);
    foreach (responses[i])
      if (responses[i].client == 8'(client) && responses[i].sequence_number == sequence_number) return i;
    return -1;
  endfunction

  function automatic int count_responses(input int client, input logic [31:0] sequence_number);
    int count = 0;
    foreach (responses[i])
      if (responses[i].client == 8'(client) && responses[i].sequence_number == sequence_number) count++;
    return count;
  endfunction

  function automatic void flush_responses(input int client);
    for (int i = responses.size() - 1; i >= 0; i--)
      if (responses[i].client == 8'(client)) responses.delete(i);
  endfunction

  // take the first response of a sequence, waiting at most timeout
  task automatic wait_response(input int client, input logic [31:0] sequence_number,
                               input realtime timeout, output response_t response, output bit ok);
    realtime deadline;
    int      position;
    deadline = $realtime + timeout;
    position = find_response(client, sequence_number);
    while (position < 0 && $realtime < deadline) begin
      #200.0;
      position = find_response(client, sequence_number);
    end
    ok = position >= 0;
    response = '0;
    if (ok) begin
      response = responses[position];
      responses.delete(position);
    end
  endtask

  // Requests run in one server process per client, so the request code is
  // built once however often the tests call it.
  bit          call_pending [CLIENTS];
  logic [7:0]  call_opcode [CLIENTS];
  int          call_count [CLIENTS];
  logic [63:0] call_ops [CLIENTS][32];
  response_t   call_response [CLIENTS];
  bit          call_ok [CLIENTS];

  initial foreach (call_pending[c]) call_pending[c] = 0;

  // one request with a new sequence number, resent on time-out
  task automatic serve(input int client);
    logic [31:0] sequence_number;
    response_t   response;
    bit          ok;
    sequence_number = next_sequence[client];
    next_sequence[client]++;
    build_payload(REGISTER_MAGIC, 8'd1, call_opcode[client], sequence_number, 16'(call_count[client]),
                  call_count[client], call_ops[client]);
    attempts[client] = 0;
    send_payload(client);
    wait_response(client, sequence_number, response_timeout, response, ok);
    for (int retry = 0; retry < retries && !ok; retry++) begin
      if (verbose) $display("host: client %0d resends sequence %0d", client, sequence_number);
      resend(client);
      wait_response(client, sequence_number, response_timeout, response, ok);
    end
    call_response[client] = response;
    call_ok[client] = ok;
  endtask

  for (genvar g = 0; g < CLIENTS; g++) begin : server
    initial forever begin
      wait (call_pending[g]);
      serve(g);
      call_pending[g] = 0;
    end
  end

  task automatic request(input int client, input logic [7:0] opcode, input int count,
                         input logic [63:0] ops [32], output response_t response, output bit ok);
    call_opcode[client] = opcode;
    call_count[client] = count;
    call_ops[client] = ops;
    call_pending[client] = 1;
    while (call_pending[client]) #100.0;
    response = call_response[client];
    ok = call_ok[client];
  endtask

  task automatic execute(input int client, input int count, input logic [63:0] ops [32],
                         output response_t response, output bit ok);
    request(client, OPCODE_EXECUTE, count, ops, response, ok);
  endtask

  task automatic release_entry(input int client, output response_t response, output bit ok);
    logic [63:0] ops [32];
    foreach (ops[i]) ops[i] = '0;
    request(client, OPCODE_RELEASE, 0, ops, response, ok);
  endtask

  // single operations; flags are the result flags, or RESULT_SKIPPED with
  // bit 15 when no response came
  task automatic read(input int client, input logic [15:0] address, output logic [31:0] data,
                      output logic [15:0] flags);
    logic [63:0] ops [32];
    response_t   response;
    bit          ok;
    logic [63:0] first;
    foreach (ops[i]) ops[i] = '0;
    ops[0] = op_read(address);
    execute(client, 1, ops, response, ok);
    first = result(response, 0);
    data = first[31:0];
    flags = ok && response.status == 0 && response.count == 1 ? first[63:48] : 16'h8004;
  endtask

  task automatic write(input int client, input logic [15:0] address, input logic [31:0] data,
                       output logic [15:0] flags);
    logic [63:0] ops [32];
    response_t   response;
    bit          ok;
    logic [63:0] first;
    foreach (ops[i]) ops[i] = '0;
    ops[0] = op_write(address, data);
    execute(client, 1, ops, response, ok);
    first = result(response, 0);
    flags = ok && response.status == 0 && response.count == 1 ? first[63:48] : 16'h8004;
  endtask

  // ---------------------------------------------------------------------
  // ARP

  logic [159:0] arp_replies [$];
  int unsigned  arp_requests_seen = 0;

  task automatic arp_request(input int client, input logic [31:0] target_ip,
                             output logic [47:0] mac, output bit ok);
    realtime deadline;
    ok = 0;
    mac = '0;
    build_arp_frame(16'd1, 48'hFFFF_FFFF_FFFF, client_mac[client], client_ip[client], 48'h0,
                    target_ip);
    queue_frame();
    deadline = $realtime + response_timeout;
    while (!ok && $realtime < deadline) begin
      foreach (arp_replies[i])
        if (!ok && arp_replies[i][111:80] == target_ip && arp_replies[i][79:32] == client_mac[client]
            && arp_replies[i][31:0] == client_ip[client]) begin
          ok = 1;
          mac = arp_replies[i][159:112];
          arp_replies.delete(i);
        end
      if (!ok) #200.0;
    end
  endtask

  // ---------------------------------------------------------------------
  // Transmit pins of the device

  byte unsigned rx_frame [$];
  byte unsigned last_frame [$];
  bit           rx_active = 0, rx_error = 0;
  int unsigned  idle_bytes = 0;
  bit           first_frame = 1;
  int unsigned  frames_received = 0, fcs_errors = 0, preamble_errors = 0, rx_er_frames = 0;
  int unsigned  short_frames = 0, long_frames = 0, gap_errors = 0;
  int unsigned  ip_errors = 0, udp_errors = 0, source_errors = 0, stray_frames = 0;
  int unsigned  format_errors = 0, identification_jumps = 0;
  logic [15:0]  last_identification = 0;
  bit           identification_seen = 0;
  int unsigned  good_frames = 0;
  realtime      last_receive_end = 0.0;

  // The testbench tells the model of each transmit domain reset. A frame under
  // way when one begins is cut short and reaches the host with a bad FCS
  // (interface chapter, case C17), so a malformed frame that began before the
  // latest reset counts as cut, not as an error.
  realtime      transmit_reset_at = -1.0;
  realtime      frame_started = 0.0;
  int unsigned  cut_frames = 0, frames_at_reset = 0;

  function automatic void transmit_reset();
    transmit_reset_at = $realtime;
    if (rx_active) frames_at_reset++;
  endfunction

  initial begin
    logic [3:0] low;
    bit         dv, er;
    forever begin
      @(posedge rgmii_txc);
      #(TX_SAMPLE_DELAY);
      low = rgmii_txd;
      dv = rgmii_tx_ctl === 1'b1;
      @(negedge rgmii_txc);
      #(TX_SAMPLE_DELAY);
      er = (rgmii_tx_ctl === 1'b1) ^ dv;
      receive_byte(dv, er, {rgmii_txd, low});
    end
  end

  function automatic void receive_byte(input bit dv, input bit er, input logic [7:0] value);
    if (dv) begin
      if (!rx_active) begin
        if (!first_frame && idle_bytes < 12) gap_errors++;
        rx_active = 1;
        rx_error = 0;
        rx_frame.delete();
        frame_started = $realtime;
      end
      rx_frame.push_back(value);
      if (er) rx_error = 1;
    end else begin
      if (rx_active) finish_frame();
      rx_active = 0;
      if (idle_bytes < 1000) idle_bytes++;
    end
  endfunction

  function automatic logic [15:0] get16(input int i);
    return {last_frame[i], last_frame[i + 1]};
  endfunction

  function automatic logic [31:0] get32(input int i);
    return {get16(i), get16(i + 2)};
  endfunction

  function automatic logic [47:0] get48(input int i);
    return {get16(i), get32(i + 2)};
  endfunction

  function automatic void finish_frame();
    int          start, length;
    logic [31:0] crc, fcs;
    bit          cut;
    first_frame = 0;
    idle_bytes = 0;
    frames_received++;
    last_receive_end = $realtime;
    cut = transmit_reset_at >= frame_started;

    // preamble and SFD
    start = 0;
    while (start < rx_frame.size() && rx_frame[start] == 8'h55) start++;
    if (start != 7 || start >= rx_frame.size() || rx_frame[start] != 8'hD5) begin
      if (cut) cut_frames++;
      else preamble_errors++;
      return;
    end
    start++;
    length = rx_frame.size() - start;
    if (cut && (length < 64 || rx_error)) begin
      cut_frames++;
      return;
    end
    if (length < 64) short_frames++;
    if (length > 1518) long_frames++;
    if (rx_error) rx_er_frames++;
    if (length < 18) begin
      fcs_errors++;
      return;
    end

    // FCS, sent low byte first
    last_frame.delete();
    crc = 32'hFFFF_FFFF;
    for (int i = start; i < rx_frame.size() - 4; i++) begin
      crc = crc32_byte(crc, rx_frame[i]);
      last_frame.push_back(rx_frame[i]);
    end
    fcs = {rx_frame[rx_frame.size() - 1], rx_frame[rx_frame.size() - 2],
           rx_frame[rx_frame.size() - 3], rx_frame[rx_frame.size() - 4]};
    if (fcs != ~crc) begin
      if (cut) begin
        cut_frames++;
        if (verbose) $display("host: frame cut short by a transmit reset at %0.3f us", $realtime / 1000.0);
        return;
      end
      fcs_errors++;
      if (verbose) $display("host: frame with a bad FCS at %0.3f us", $realtime / 1000.0);
      return;
    end
    good_frames++;
    if (!rx_error) decode_frame();
  endfunction

  function automatic int client_of(input logic [47:0] mac, input logic [31:0] ip,
                                   input logic [15:0] port);
    for (int c = 0; c < CLIENTS; c++)
      if (client_mac[c] == mac && client_ip[c] == ip && client_port[c] == port) return c;
    return -1;
  endfunction

  function automatic void decode_frame();
    logic [15:0] ethertype, total, udp_length, source_port, destination_port, identification;
    logic [31:0] sum;
    int          client;
    ethertype = get16(12);

    // ARP
    if (ethertype == 16'h0806) begin
      if (get16(20) == 16'd2) begin
        arp_replies.push_back({get48(22), get32(28), get48(32), get32(38)});
        if (get48(0) != get48(32) || get48(6) != get48(22)) format_errors++;
      end else begin
        arp_requests_seen++;
      end
      return;
    end
    if (ethertype != 16'h0800) begin
      stray_frames++;
      return;
    end

    // IPv4 header
    sum = 0;
    for (int i = 0; i < 10; i++) sum += {16'h0, get16(14 + 2*i)};
    total = get16(16);
    identification = get16(18);
    if (last_frame[14] != 8'h45 || ones_complement(sum) != 0 || last_frame[23] != 8'd17 ||
        get16(20) != 16'h4000 || last_frame[22] != 8'd64 || 14 + int'(total) > last_frame.size()) begin
      ip_errors++;
      return;
    end
    if (identification_seen && identification != last_identification + 16'd1) identification_jumps++;
    identification_seen = 1;
    last_identification = identification;
    if (get32(26) != device_ip || get48(6) != device_mac) source_errors++;

    // UDP header
    source_port = get16(34);
    destination_port = get16(36);
    udp_length = get16(38);
    if (get16(40) != 0 || udp_length != total - 16'd20 || udp_length < 8) begin
      udp_errors++;
      return;
    end
    client = client_of(get48(0), get32(30), destination_port);
    if (client < 0) begin
      stray_frames++;
      return;
    end
    if (source_port == REGISTER_PORT) decode_response(client, int'(udp_length) - 8);
    else if (source_port == STREAM_PORT) decode_datagram(client, int'(udp_length) - 8);
    else stray_frames++;
  endfunction

  function automatic void decode_response(input int client, input int length);
    response_t response;
    int        count;
    response = '0;
    response.client = 8'(client);
    response.length = 16'(length);
    response.arrival_ps = 64'($realtime * 1000.0);
    if (length < 12) begin
      format_errors++;
      return;
    end
    response.magic = get16(42);
    response.version = last_frame[44];
    response.opcode = last_frame[45];
    response.sequence_number = get32(46);
    response.count = get16(50);
    response.status = get16(52);
    count = int'(response.count);
    if (length != 12 + 8 * count || count > 32) begin
      format_errors++;
      count = 0;
    end
    for (int i = 0; i < count; i++)
      response.results[64*i +: 64] = {get16(54 + 8*i), get16(56 + 8*i), get32(58 + 8*i)};
    if (drop_responses[client] != 0) begin
      drop_responses[client]--;
      responses_dropped[client]++;
      if (verbose) $display("host: dropped response %0d of client %0d", response.sequence_number, client);
      return;
    end
    responses_received[client]++;
    responses.push_back(response);
  endfunction

  // ---------------------------------------------------------------------
  // Stream

  // entries are {client, kind, word}
  logic [73:0]  stream_words [$];
  logic [31:0]  expected_datagram [CLIENTS][2];
  int unsigned  datagrams_received [CLIENTS][2];
  int unsigned  sequence_gaps [CLIENTS][2];
  int unsigned  stream_errors = 0;

  initial
    for (int c = 0; c < CLIENTS; c++)
      for (int k = 0; k < 2; k++) begin
        expected_datagram[c][k] = 0;
        datagrams_received[c][k] = 0;
        sequence_gaps[c][k] = 0;
      end

  function automatic void decode_datagram(input int client, input int length);
    int          count, kind;
    logic [31:0] sequence_number;
    logic [63:0] word;
    bit          frame_words, trace_words;
    count = length >= 8 ? int'(get16(44)) : 0;
    if (length < 16 || get16(42) != STREAM_MAGIC || count < 1 || count > 180 ||
        length != 8 + 8 * count) begin
      stream_errors++;
      return;
    end
    sequence_number = get32(46);

    // classify by the word types; a datagram of aborts alone joins the
    // stream whose next sequence it carries
    frame_words = 0;
    trace_words = 0;
    for (int i = 0; i < count; i++) begin
      word = {get32(50 + 8*i), get32(54 + 8*i)};
      case (word_type(word))
        WORD_FACE, WORD_SOURCE, WORD_START, WORD_END: frame_words = 1;
        WORD_TRACE, WORD_TRACE_START, WORD_TRACE_END: trace_words = 1;
        WORD_ABORT: ;
        default: stream_errors++;
      endcase
    end
    if (frame_words && trace_words) stream_errors++;
    if (trace_words) kind = STREAM_TRACE;
    else if (frame_words) kind = STREAM_FRAME;
    else kind = sequence_number == expected_datagram[client][STREAM_TRACE] &&
                sequence_number != expected_datagram[client][STREAM_FRAME] ? STREAM_TRACE : STREAM_FRAME;

    // sequence check
    word = {get32(50), get32(54)};
    if (word_type(word) == WORD_START || word_type(word) == WORD_TRACE_START) begin
      if (sequence_number != 0) sequence_gaps[client][kind]++;
    end else if (sequence_number != expected_datagram[client][kind]) begin
      sequence_gaps[client][kind]++;
      if (verbose) $display("host: client %0d stream %0d datagram %0d, expected %0d", client, kind,
                            sequence_number, expected_datagram[client][kind]);
    end
    expected_datagram[client][kind] = sequence_number + 1;
    datagrams_received[client][kind]++;
    for (int i = 0; i < count; i++)
      stream_words.push_back({8'(client), 2'(kind), get32(50 + 8*i), get32(54 + 8*i)});
  endfunction

  function automatic int stream_size(input int client, input int kind);
    int count = 0;
    foreach (stream_words[i])
      if (stream_words[i][73:66] == 8'(client) && stream_words[i][65:64] == 2'(kind)) count++;
    return count;
  endfunction

  // take the oldest word of a client's stream
  function automatic bit pop_word(input int client, input int kind, output logic [63:0] word);
    foreach (stream_words[i])
      if (stream_words[i][73:66] == 8'(client) && stream_words[i][65:64] == 2'(kind)) begin
        word = stream_words[i][63:0];
        stream_words.delete(i);
        return 1;
      end
    word = '0;
    return 0;
  endfunction

  function automatic void clear_stream(input int client);
    for (int i = stream_words.size() - 1; i >= 0; i--)
      if (stream_words[i][73:66] == 8'(client)) stream_words.delete(i);
    for (int k = 0; k < 2; k++) expected_datagram[client][k] = 0;
  endfunction

  // ---------------------------------------------------------------------
  // MDIO PHY

  logic [15:0] phy_registers [32][32];
  bit   [31:0] phy_present = '1;
  realtime     mdio_delay = 250.0;
  logic        mdio_drive = 0, mdio_value = 1;
  int unsigned mdio_reads = 0, mdio_writes = 0, mdio_errors = 0;
  int unsigned mdio_setup_errors = 0, mdio_hold_errors = 0, mdc_errors = 0;
  int unsigned mdc_pulses = 0, mdc_high_errors = 0, mdc_low_times = 0, mdc_low_errors = 0;
  int unsigned phy_resets = 0;
  realtime     mdio_changed = 0.0, mdc_rise = -1.0e6, mdc_fall = -1.0e6;

  assign phy_mdio = mdio_drive ? mdio_value : 1'bz;
  pullup (phy_mdio);

  function automatic logic [15:0] phy_default(input int address, input int register_number);
    return {1'b1, 5'(address), 2'b01, 5'(register_number), 3'b011};
  endfunction

  function automatic void phy_defaults();
    for (int a = 0; a < 32; a++)
      for (int r = 0; r < 32; r++) phy_registers[a][r] = phy_default(a, r);
  endfunction

  initial phy_defaults();

  int          mdio_ones = 0, mdio_bit = 0;
  bit          mdio_active = 0, mdio_reading = 0;
  logic [13:0] mdio_header;
  logic [15:0] mdio_data;

  function automatic void mdio_abort();
    mdio_active = 0;
    mdio_ones = 0;
  endfunction

  // change the PHY's drive after its output delay
  task automatic mdio_later(input bit drive, input logic value);
    fork
      begin
        #(mdio_delay);
        mdio_drive = drive;
        mdio_value = value;
      end
    join_none
  endtask

  always @(negedge phy_rst_n) begin
    phy_resets++;
    phy_defaults();
    mdio_abort();
    mdio_drive = 0;
  end

  // MDC high and low time 160 ns, period 400 ns
  always @(posedge phy_mdc) begin
    if ($realtime - mdc_fall < 160.0 || $realtime - mdc_rise < 400.0) mdc_errors++;
    mdc_rise = $realtime;
  end

  always @(negedge phy_mdc) begin
    if ($realtime - mdc_rise < 160.0) mdc_errors++;
    mdc_high(mdc_rise, $realtime);
    mdc_fall = $realtime;
  end

  // MDC of the master, 320 ns high and 320 ns low within 1 ns
  localparam realtime MDC_HALF = 320.0, MDC_TOLERANCE = 1.0;

  function automatic void mdc_high(input realtime rise, input realtime fall);
    if (rise < 0.0) return;
    mdc_pulses++;
    if (fall - rise < MDC_HALF - MDC_TOLERANCE || fall - rise > MDC_HALF + MDC_TOLERANCE) mdc_high_errors++;
  endfunction

  // The idle time before the first preamble bit is not a low time of the
  // frame, so a low time counts only once the PHY has seen a preamble bit.
  function automatic void mdc_low(input realtime fall, input realtime rise);
    if (!mdio_active && mdio_ones == 0) return;
    mdc_low_times++;
    if (rise - fall < MDC_HALF - MDC_TOLERANCE || rise - fall > MDC_HALF + MDC_TOLERANCE) mdc_low_errors++;
  endfunction

  // 10 ns setup and hold around the rising edge of MDC
  always @(phy_mdio)
    if (!mdio_drive) begin
      if ($realtime - mdc_rise < 10.0 && phy_rst_n) mdio_hold_errors++;
      mdio_changed = $realtime;
    end

  // take the low time before the frame state moves on
  always @(posedge phy_mdc)
    if (phy_rst_n === 1'b1) begin
      mdc_low(mdc_fall, $realtime);
      mdio_clock();
    end

  task automatic mdio_clock();
    logic value;
    int   address, register_number;
    value = phy_mdio;
    if (!mdio_drive && $realtime - mdio_changed < 10.0) mdio_setup_errors++;

    // preamble of 32 ones, then the start bits 01
    if (!mdio_active) begin
      if (value === 1'b1) mdio_ones++;
      else if (value === 1'b0 && mdio_ones >= 32) begin
        mdio_active = 1;
        mdio_bit = 1;
        mdio_header = '0;
      end else mdio_ones = 0;
      return;
    end
    mdio_bit++;
    if (mdio_bit <= 14) mdio_header = {mdio_header[12:0], value};
    if (mdio_bit == 2 && value !== 1'b1) begin
      mdio_errors++;
      mdio_abort();
      return;
    end

    // decode after the register address
    address = int'(mdio_header[9:5]);
    register_number = int'(mdio_header[4:0]);
    if (mdio_bit == 14) begin
      mdio_reading = mdio_header[11:10] == 2'b10;
      if (mdio_header[11:10] != 2'b10 && mdio_header[11:10] != 2'b01) begin
        mdio_errors++;
        mdio_abort();
      end
      return;
    end
    if (mdio_reading) begin
      if (mdio_bit == 15 && phy_present[address]) begin
        mdio_data = phy_registers[address][register_number];
        mdio_later(1, 1'b0);
      end else if (mdio_bit >= 16 && mdio_bit <= 31 && phy_present[address]) begin
        mdio_later(1, mdio_data[31 - mdio_bit]);
      end else if (mdio_bit == 32) begin
        if (phy_present[address]) mdio_reads++;
        mdio_later(0, 1'b1);
        mdio_abort();
      end
    end else begin
      if ((mdio_bit == 15 && value !== 1'b1) || (mdio_bit == 16 && value !== 1'b0)) begin
        mdio_errors++;
        mdio_abort();
      end else if (mdio_bit >= 17) begin
        mdio_data = {mdio_data[14:0], value};
        if (mdio_bit == 32) begin
          if (phy_present[address]) begin
            phy_registers[address][register_number] = mdio_data;
            mdio_writes++;
          end
          mdio_abort();
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Summary

  function automatic int unsigned link_errors();
    return preamble_errors + short_frames + long_frames + gap_errors + ip_errors + udp_errors +
           source_errors + stray_frames + format_errors + stream_errors + rx_er_frames;
  endfunction

  function automatic void report();
    $display("host: %0d frames sent, %0d received, %0d bad FCS, %0d other link errors, %0d cut by a transmit reset",
             frames_sent, frames_received, fcs_errors, link_errors(), cut_frames);
    if (link_errors() != 0)
      $display("host: preamble %0d, short %0d, long %0d, gap %0d, IPv4 %0d, UDP %0d, source %0d, stray %0d, format %0d, stream %0d, RX_ER %0d",
               preamble_errors, short_frames, long_frames, gap_errors, ip_errors, udp_errors,
               source_errors, stray_frames, format_errors, stream_errors, rx_er_frames);
    $display("host: MDIO %0d reads, %0d writes, %0d frame errors, %0d setup, %0d hold, %0d MDC errors",
             mdio_reads, mdio_writes, mdio_errors, mdio_setup_errors, mdio_hold_errors, mdc_errors);
    $display("host: MDC %0d pulses, %0d high times and %0d of %0d low times in a frame off 320 ns",
             mdc_pulses, mdc_high_errors, mdc_low_errors, mdc_low_times);
  endfunction

endmodule
