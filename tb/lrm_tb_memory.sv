module lrm_tb_memory (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   m_axi_awid,
  input  logic [39:0]  m_axi_awaddr,
  input  logic [7:0]   m_axi_awlen,
  input  logic [2:0]   m_axi_awsize,
  input  logic [1:0]   m_axi_awburst,
  input  logic         m_axi_awvalid,
  output logic         m_axi_awready,
  input  logic [255:0] m_axi_wdata,
  input  logic [31:0]  m_axi_wstrb,
  input  logic         m_axi_wlast,
  input  logic         m_axi_wvalid,
  output logic         m_axi_wready,
  output logic [3:0]   m_axi_bid,
  output logic [1:0]   m_axi_bresp,
  output logic         m_axi_bvalid,
  input  logic         m_axi_bready,
  input  logic [3:0]   m_axi_arid,
  input  logic [39:0]  m_axi_araddr,
  input  logic [7:0]   m_axi_arlen,
  input  logic [2:0]   m_axi_arsize,
  input  logic [1:0]   m_axi_arburst,
  input  logic         m_axi_arvalid,
  output logic         m_axi_arready,
  output logic [3:0]   m_axi_rid,
  output logic [255:0] m_axi_rdata,
  output logic [1:0]   m_axi_rresp,
  output logic         m_axi_rlast,
  output logic         m_axi_rvalid,
  input  logic         m_axi_rready
);

  import lrm_tb_pkg::*;

  typedef struct {
    logic [34:0]  line;
    logic [3:0]   id;
    longint       due;
    logic [255:0] data;
  } request_t;

  typedef struct {
    logic [34:0] first;
    logic [34:0] last;
    bit          index;
  } region_t;

  logic [255:0] lines [logic [34:0]];
  bit           error_lines [logic [34:0]];
  region_t      regions [$];

  request_t     reads [$];
  request_t     write_addresses [$];
  logic [255:0] write_data [$];
  request_t     writes [$];
  int           reads_in_flight [logic [34:0]];
  int           writes_in_flight [logic [34:0]];
  longint       read_due [16] = '{default: 0};
  longint       write_due [16] = '{default: 0};
  int           latency_of [16] = '{default: 0};
  longint       latency_until [16] = '{default: 0};

  // behaviour
  int          latency_min = 40;
  int          latency_max = 300;
  int          ready_permille = 1000;
  int          response_permille = 1000;
  bit          ready_toggle = 1'b0;
  bit          error_writes = 1'b0;

  // figures
  longint      read_count = 0;
  longint      write_count = 0;
  longint      error_count = 0;
  longint      reorder_count = 0;
  longint      id_count [16] = '{default: 0};
  int          reads_peak = 0;

  logic        read_busy = 1'b0;
  request_t    read_now;
  logic        write_busy = 1'b0;
  request_t    write_now;
  logic        arready_next = 1'b0;
  logic        awready_next = 1'b0;
  logic        wready_next = 1'b0;
  logic        toggle_phase = 1'b0;

  initial begin
    m_axi_awready = 1'b0;
    m_axi_wready = 1'b0;
    m_axi_arready = 1'b0;
    m_axi_bvalid = 1'b0;
    m_axi_rvalid = 1'b0;
    m_axi_bid = '0;
    m_axi_bresp = '0;
    m_axi_rid = '0;
    m_axi_rdata = '0;
    m_axi_rresp = '0;
    m_axi_rlast = 1'b0;
  end

  // image files
  function automatic int load(input string path);
    int           file;
    int           count;
    string        text;
    logic [34:0]  line;
    logic [255:0] data;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return 0;
    end
    line = '0;
    count = 0;
    while ($fgets(text, file) != 0) begin
      if (text.len() > 1 && text[0] == "@") begin
        void'($sscanf(text.substr(1, text.len() - 1), "%h", line));
      end else if ($sscanf(text, "%h", data) == 1) begin
        lines[line] = data;
        line++;
        count++;
      end
    end
    $fclose(file);
    return count;
  endfunction

  function automatic void clear();
    lines.delete();
  endfunction

  function automatic void forget_case();
    lines.delete();
    error_lines.delete();
    regions.delete();
    for (int i = 0; i < 16; i++) begin
      latency_until[i] = 0;
    end
  endfunction

  function automatic logic [255:0] peek(input logic [34:0] line);
    logic [255:0] data;
    data = '0;
    if (lines.exists(line)) begin
      data = lines[line];
    end
    return data;
  endfunction

  function automatic void add_region(input logic [39:0] base, input longint bytes, input bit index);
    region_t region;
    region.first = base[39:5];
    region.last = 35'((64'(base) + 64'(bytes) - 1) >> 5);
    region.index = index;
    regions.push_back(region);
  endfunction

  function automatic bit in_region(input logic [34:0] line, input bit index);
    foreach (regions[i]) begin
      if (regions[i].index == index && line >= regions[i].first && line <= regions[i].last) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int outstanding();
    return reads.size() + write_addresses.size() + write_data.size() + writes.size()
           + int'(read_busy) + int'(write_busy);
  endfunction

  // each id keeps a latency for a while, so responses of different ids overtake each other
  function automatic longint draw_due(input logic [3:0] id, input longint previous);
    longint due;
    int     jitter;
    if (cycle >= latency_until[id]) begin
      latency_of[id] = random_range(RANDOM_MEMORY, latency_min, latency_max);
      latency_until[id] = cycle + 256;
    end
    jitter = random_range(RANDOM_MEMORY, 0, 15);
    due = cycle + longint'(latency_of[id]) + longint'(jitter);
    if (due > cycle + longint'(latency_max)) begin
      due = cycle + longint'(latency_max);
    end
    return due > previous ? due : previous;
  endfunction

  function automatic void forget(ref int table_count [logic [34:0]], input logic [34:0] line);
    table_count[line]--;
    if (table_count[line] == 0) begin
      table_count.delete(line);
    end
  endfunction

  function automatic logic [255:0] random_line();
    logic [255:0] data;
    for (int i = 0; i < 8; i++) begin
      data[32*i +: 32] = random_next(RANDOM_MEMORY);
    end
    return data;
  endfunction

  function automatic void drop_all();
    reads.delete();
    write_addresses.delete();
    write_data.delete();
    writes.delete();
    reads_in_flight.delete();
    writes_in_flight.delete();
    read_busy = 1'b0;
    write_busy = 1'b0;
    for (int i = 0; i < 16; i++) begin
      read_due[i] = 0;
      write_due[i] = 0;
    end
  endfunction

  function automatic logic draw_ready();
    if (ready_toggle) begin
      return toggle_phase;
    end
    return random_chance(RANDOM_MEMORY, ready_permille);
  endfunction

  // the port and the engine reset together, so every transfer in flight is dropped
  always @(posedge clk) begin
    if (!rst_n) begin
      drop_all();
      arready_next = 1'b0;
      awready_next = 1'b0;
      wready_next = 1'b0;
    end else begin
      accept_read();
      accept_write();
      pair_write();
      respond_read();
      respond_write();
      toggle_phase = !toggle_phase;
      arready_next = draw_ready();
      awready_next = draw_ready();
      wready_next = draw_ready();
    end
  end

  always @(negedge clk) begin
    m_axi_arready <= arready_next;
    m_axi_awready <= awready_next;
    m_axi_wready <= wready_next;
    m_axi_rvalid <= read_busy;
    m_axi_rid <= read_now.id;
    m_axi_rdata <= read_now.data;
    m_axi_rresp <= error_lines.exists(read_now.line) ? 2'b10 : 2'b00;
    m_axi_rlast <= read_busy;
    m_axi_bvalid <= write_busy;
    m_axi_bid <= write_now.id;
    m_axi_bresp <= error_writes && error_lines.exists(write_now.line) ? 2'b10 : 2'b00;
  end

  // read address
  task automatic accept_read();
    request_t request;
    if (m_axi_arvalid && m_axi_arready) begin
      request.line = m_axi_araddr[39:5];
      request.id = m_axi_arid;
      request.due = draw_due(m_axi_arid, read_due[m_axi_arid]);
      request.data = '0;
      read_due[m_axi_arid] = request.due;

      if (m_axi_arlen != 0 || m_axi_arsize != 3'd5 || m_axi_arburst != 2'd1 || m_axi_araddr[4:0] != 0) begin
        fail($sformatf("read burst len %0d size %0d burst %0d address %h is not one aligned 32-byte beat",
                       m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_araddr));
      end
      if (!in_region(request.line, m_axi_arid < 8)) begin
        fail($sformatf("read id %0d at %h outside its %s region", m_axi_arid, m_axi_araddr,
                       m_axi_arid < 8 ? "index" : "segment"));
      end
      if (writes_in_flight.exists(request.line)) begin
        fail($sformatf("read at %h while a write to that line is in flight", m_axi_araddr));
      end

      reads.push_back(request);
      reads_in_flight[request.line]++;
      read_count++;
      id_count[m_axi_arid]++;
      if (reads.size() > reads_peak) begin
        reads_peak = reads.size();
      end
    end
  endtask

  // write address and data
  task automatic accept_write();
    request_t request;
    if (m_axi_awvalid && m_axi_awready) begin
      request.line = m_axi_awaddr[39:5];
      request.id = m_axi_awid;
      request.due = 0;
      request.data = '0;

      if (m_axi_awid != 0 || m_axi_awlen != 0 || m_axi_awsize != 3'd5 || m_axi_awburst != 2'd1
          || m_axi_awaddr[4:0] != 0) begin
        fail($sformatf("write id %0d len %0d size %0d burst %0d address %h is not one aligned 32-byte beat",
                       m_axi_awid, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awaddr));
      end
      if (!in_region(request.line, 1'b1)) begin
        fail($sformatf("write at %h outside the index regions", m_axi_awaddr));
      end
      if (reads_in_flight.exists(request.line)) begin
        fail($sformatf("write at %h while a read of that line is in flight", m_axi_awaddr));
      end
      if (writes_in_flight.exists(request.line)) begin
        fail($sformatf("write at %h while another write to that line is in flight", m_axi_awaddr));
      end

      write_addresses.push_back(request);
      writes_in_flight[request.line]++;
      write_count++;
    end

    if (m_axi_wvalid && m_axi_wready) begin
      if (m_axi_wstrb != '1 || m_axi_wlast != 1'b1) begin
        fail($sformatf("write data strobes %h last %b, expected a full single beat", m_axi_wstrb, m_axi_wlast));
      end
      write_data.push_back(m_axi_wdata);
    end
  endtask

  task automatic pair_write();
    request_t request;
    while (write_addresses.size() > 0 && write_data.size() > 0) begin
      request = write_addresses.pop_front();
      request.data = write_data.pop_front();
      request.due = draw_due(request.id, write_due[request.id]);
      write_due[request.id] = request.due;
      writes.push_back(request);
    end
  endtask

  // read data
  task automatic respond_read();
    int   choice;
    int   heads;
    bit   seen [16];
    if (read_busy && m_axi_rvalid && m_axi_rready) begin
      forget(reads_in_flight, read_now.line);
      read_busy = 1'b0;
    end
    if (read_busy || !random_chance(RANDOM_MEMORY, response_permille)) begin
      return;
    end

    heads = 0;
    foreach (seen[i]) begin
      seen[i] = 1'b0;
    end
    foreach (reads[i]) begin
      if (!seen[reads[i].id]) begin
        seen[reads[i].id] = 1'b1;
        if (reads[i].due <= cycle) begin
          heads++;
        end
      end
    end
    if (heads == 0) begin
      return;
    end

    choice = random_range(RANDOM_MEMORY, 0, heads - 1);
    foreach (seen[i]) begin
      seen[i] = 1'b0;
    end
    foreach (reads[i]) begin
      if (!seen[reads[i].id]) begin
        seen[reads[i].id] = 1'b1;
        if (reads[i].due <= cycle) begin
          if (choice == 0) begin
            read_now = reads[i];
            reads.delete(i);
            if (i > 0) begin
              reorder_count++;
            end
            break;
          end
          choice--;
        end
      end
    end

    if (error_lines.exists(read_now.line)) begin
      read_now.data = random_line();
      error_count++;
    end else begin
      read_now.data = peek(read_now.line);
    end
    read_busy = 1'b1;
  endtask

  // a write reaches the memory with its response, so an early read would see the old line
  task automatic respond_write();
    if (write_busy && m_axi_bvalid && m_axi_bready) begin
      if (!(error_writes && error_lines.exists(write_now.line))) begin
        lines[write_now.line] = write_now.data;
      end
      forget(writes_in_flight, write_now.line);
      write_busy = 1'b0;
    end
    if (write_busy || writes.size() == 0 || writes[0].due > cycle) begin
      return;
    end
    if (!random_chance(RANDOM_MEMORY, response_permille)) begin
      return;
    end
    write_now = writes.pop_front();
    write_busy = 1'b1;
  endtask

endmodule
