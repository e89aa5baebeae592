module tpp_sequencer (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        sb_pretrig,
    input  wire        sb_accept,
    input  wire        sb_clear,
    output reg         sb_busy,
    output wire        sb_take,

    input  wire        row_accept,
    output wire [8:0]  seq_tag,
    input  wire        tag_active,
    input  wire        bist_on,
    input  wire [5:0]  cfg_nbins_m1,

    output wire [1:0]  wr_buffer,
    input  wire        wr_busy,

    output reg         acc_enable,
    output wire [1:0]  acc_event,
    output reg         regfile_clear,
    output wire        proc_enable,

    output reg         list_start,
    output wire [1:0]  evt_buffer,
    output wire [6:0]  evt_bins,
    output reg  [15:0] evt_number,
    input  wire        list_done,

    output reg         rd_start,
    output wire [1:0]  rd_buffer,
    output wire [6:0]  rd_bins,
    input  wire        rd_done,

    output wire        table_lock,
    output wire [3:0]  free_mask,
    output wire [2:0]  queued,
    output reg         acquiring,
    output reg         list_pending,
    output reg         reading,
    output reg  [15:0] events,
    output wire        pretrig_ignored,
    output wire [1:0]  decision_ignored
);

    // sideband pin registers
    reg sb_pretrig_q;
    reg sb_accept_q;
    reg sb_clear_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sb_pretrig_q <= 1'b0;
            sb_accept_q <= 1'b0;
            sb_clear_q <= 1'b0;
        end else begin
            sb_pretrig_q <= sb_pretrig;
            sb_accept_q <= sb_accept;
            sb_clear_q <= sb_clear;
        end
    end

    // event state
    reg [5:0]  bin;
    reg [5:0]  event_nbins_m1;
    reg [1:0]  event_buffer;
    reg        list_started;

    // order queue, oldest in entry 0 and accepted entries first
    reg [7:0]  queue;
    reg [2:0]  queue_count;
    reg [2:0]  decided_count;
    reg [3:0]  free;
    reg [23:0] buffer_nbins_m1;

    // tagged samples in the pipeline
    // The units' flags are registered once and every decision uses the copy, so the drain is seen a cycle
    // late. A row accepted during acquisition raises the flag in its action cycle, so the copy already
    // covers the cycle after acquisition ends.
    reg pipeline_tagged;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pipeline_tagged <= 1'b0;
        end else begin
            pipeline_tagged <= tag_active;
        end
    end

    // taking condition
    wire ready = (free != 4'd0) & ~acquiring & ~list_pending & ~pipeline_tagged & ~bist_on;
    wire take = sb_pretrig_q & ready;
    assign sb_take = take;

    reg [1:0] new_buffer;

    always @(*) begin
        if (free[0])
            new_buffer = 2'd0;
        else if (free[1])
            new_buffer = 2'd1;
        else if (free[2])
            new_buffer = 2'd2;
        else
            new_buffer = 2'd3;
    end

    // the row acts before the decisions, so a clear with the last row does not abort
    wire last_row = row_accept & acquiring & (bin == event_nbins_m1);
    wire still_acquiring = acquiring & ~last_row;

    // queue update: readout end, then decision, then pretrigger
    reg [7:0] queue_done;
    reg [2:0] count_done;
    reg [2:0] decided_done;
    reg [3:0] free_done;

    always @(*) begin
        queue_done = queue;
        count_done = queue_count;
        decided_done = decided_count;
        free_done = free;
        if (rd_done) begin
            queue_done = {2'd0, queue[7:2]};
            count_done = queue_count - 3'd1;
            decided_done = decided_count - 3'd1;
            free_done = free | (4'b0001 << queue[1:0]);
        end
    end

    wire undecided = decided_done < count_done;
    wire clear_taken = sb_clear_q & undecided;
    wire accept_taken = sb_accept_q & ~sb_clear_q & undecided;
    wire abort = clear_taken & still_acquiring & (decided_done == count_done - 3'd1);

    assign decision_ignored = {1'b0, sb_clear_q & ~undecided} + {1'b0, sb_accept_q & ~accept_taken};
    assign pretrig_ignored = sb_pretrig_q & ~ready;

    reg [7:0] queue_decided;
    reg [2:0] count_decided;
    reg [2:0] decided_next;
    reg [3:0] free_decided;

    wire [1:0] cleared_buffer = queue_done[2*decided_done[1:0] +: 2];

    always @(*) begin
        queue_decided = queue_done;
        count_decided = count_done;
        decided_next = decided_done;
        free_decided = free_done;
        if (clear_taken) begin
            if (decided_done == 3'd0)
                queue_decided[1:0] = queue_done[3:2];
            if (decided_done <= 3'd1)
                queue_decided[3:2] = queue_done[5:4];
            if (decided_done <= 3'd2)
                queue_decided[5:4] = queue_done[7:6];
            queue_decided[7:6] = 2'd0;
            count_decided = count_done - 3'd1;
            free_decided = free_decided | (4'b0001 << cleared_buffer);
        end
        if (accept_taken)
            decided_next = decided_done + 3'd1;
    end

    reg [7:0] queue_next;
    reg [3:0] free_next;
    integer   slot;

    always @(*) begin
        queue_next = queue_decided;
        free_next = free_decided;
        if (take) begin
            for (slot = 0; slot < 4; slot = slot + 1) begin
                if (count_decided[1:0] == slot[1:0])
                    queue_next[2*slot +: 2] = new_buffer;
            end
            free_next = free_decided & ~(4'b0001 << new_buffer);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue <= 8'd0;
            queue_count <= 3'd0;
            decided_count <= 3'd0;
            free <= 4'hf;
        end else begin
            queue <= queue_next;
            queue_count <= count_decided + {2'd0, take};
            decided_count <= decided_next;
            free <= free_next;
        end
    end

    // acquisition
    integer entry;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sb_busy <= 1'b1;
            acquiring <= 1'b0;
            bin <= 6'd0;
            event_nbins_m1 <= 6'd0;
            event_buffer <= 2'd0;
            evt_number <= 16'd0;
            events <= 16'd0;
            regfile_clear <= 1'b0;
            buffer_nbins_m1 <= 24'd0;
        end else begin
            sb_busy <= ~ready;
            regfile_clear <= take;
            if (take) begin
                acquiring <= 1'b1;
                bin <= 6'd0;
                event_nbins_m1 <= cfg_nbins_m1;
                event_buffer <= new_buffer;
                evt_number <= events;
                events <= events + 16'd1;
                for (entry = 0; entry < 4; entry = entry + 1) begin
                    if (new_buffer == entry[1:0])
                        buffer_nbins_m1[6*entry +: 6] <= cfg_nbins_m1;
                end
            end else begin
                if (row_accept && acquiring)
                    bin <= bin + 6'd1;
                if (last_row || abort)
                    acquiring <= 1'b0;
            end
        end
    end

    assign seq_tag = {acquiring, evt_number[1:0], bin};
    assign wr_buffer = event_buffer;

    // candidate list
    wire list_ready = list_pending & ~list_started & ~pipeline_tagged;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            list_pending <= 1'b0;
            list_started <= 1'b0;
            list_start <= 1'b0;
            acc_enable <= 1'b0;
        end else begin
            list_start <= list_ready;
            if (last_row)
                list_pending <= 1'b1;
            else if (list_done)
                list_pending <= 1'b0;
            if (list_ready)
                list_started <= 1'b1;
            else if (list_done)
                list_started <= 1'b0;
            if (take)
                acc_enable <= 1'b1;
            else if (abort || list_ready)
                acc_enable <= 1'b0;
        end
    end

    assign acc_event = evt_number[1:0];
    assign evt_buffer = event_buffer;
    assign evt_bins = {1'b0, event_nbins_m1} + 7'd1;

    // readout of the head once accepted and completely written
    wire head_ready = (decided_count != 3'd0) & ~reading & ~wr_busy & ~(acquiring & (queue_count == 3'd1));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
            rd_start <= 1'b0;
        end else begin
            rd_start <= head_ready;
            if (head_ready)
                reading <= 1'b1;
            else if (rd_done)
                reading <= 1'b0;
        end
    end

    assign rd_buffer = queue[1:0];
    assign rd_bins = {1'b0, buffer_nbins_m1[6*queue[1:0] +: 6]} + 7'd1;

    // the processing clock runs from the pretrigger until the list is sent and the pipeline is empty
    assign proc_enable = take | acquiring | list_pending | regfile_clear | pipeline_tagged;

    assign table_lock = take | acquiring | pipeline_tagged;
    assign free_mask = free;
    assign queued = queue_count;

endmodule
