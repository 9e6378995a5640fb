      "quad_sweep": begin
        int shapes_file;
        string shapes_path;
        int edges[4];
        int inner[2];
        if (!$value$plusargs("shapes=%s", shapes_path)) begin
          report("quad sweep: no +shapes file");
        end else begin
          shapes_file = $fopen(shapes_path, "r");
          if (shapes_file == 0) begin
            report($sformatf("quad sweep: cannot open %s", shapes_path));
          end else begin
            power_up(8192);
            while ($fscanf(shapes_file, "%h %h %h %h %h %h", edges[0], edges[1], edges[2], edges[3], inner[0], inner[1]) == 6)
              run_quad_stream(edges, inner);
            $fclose(shapes_file);
          end
        end
      end
