/^  PIN m_axis_tlast$/,/^  END m_axis_tlast$/d
